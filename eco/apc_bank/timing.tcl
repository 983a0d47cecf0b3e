# Usage: openroad -exit -no_init -threads 4 eco/apc_bank/timing.tcl, with
# BANK_VARS, BANK_SDC, ECO_CORNER (slow or fast), ECO_DB and ECO_SPEF.
# One corner is loaded a session, as for the base's views.
set corner $::env(ECO_CORNER)
source $::env(BANK_VARS)

# LIBRARIES
source $::env(PLATFORM_TCL)
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
define_corners $corner
foreach lib [dict get $libraries $corner] {
  read_liberty -corner $corner $lib
}

# DESIGN AND CONSTRAINTS
# Functional mode: the scan controls keep the SDC's case analysis.
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
read_spef $::env(ECO_SPEF)

# CHANGED PATHS
# Each group is named by nets and registers that both databases have. The
# open-field selects carry the clamp, the result registers take the accept
# term and reason bits 0 and 2, and the position field loses the borrow.
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set groups [dict create \
  select_old {-through {u_check.select_old_buy u_check.select_old_sell}} \
  select_new {-through {u_check.select_new_buy u_check.select_new_sell}} \
  accepted {-to {result_accepted$_DFF_P_/D result_write$_SDFF_PN0_/D}} \
  reason {-to {result_reason[0]$_DFF_P_/D result_reason[2]$_SDFF_PP0_/D}} \
  position {-to result_record[4?]$_DFF_P_/D -to result_record[5?]$_DFF_P_/D -to result_record[6?]$_DFF_P_/D}]

foreach {group selection} $groups {
  set arguments {}
  foreach {option names} $selection {
    if {$option eq "-through"} {
      lappend arguments -through [get_nets $names]
    } else {
      lappend arguments -to [get_pins $names]
    }
  }
  set ends [find_timing_paths -path_delay $path_delay {*}$arguments -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no timed path for $group"
  }
  set slack [get_property [lindex $ends 0] slack]
  puts [format "SLACK %s %s %s %.1f" $corner [expr {$path_delay eq "max" ? "setup" : "hold"}] $group $slack]
}

# WHOLE BLOCK
report_worst_slack -$path_delay -digits 1

# Full report of the select path that the clamp uses
report_checks -path_delay $path_delay -through [get_nets {u_check.select_old_buy u_check.select_old_sell}] \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay $path_delay -to [get_pins {result_accepted$_DFF_P_/D}] -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
