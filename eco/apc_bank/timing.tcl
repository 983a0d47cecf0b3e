set corner $::env(ECO_CORNER)
set label $::env(ECO_LABEL)
set judged [expr {$label ne "base"}]
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
source $::env(BANK_VARS)

# GRADE
# The flow closes at 900 MHz, and the changed paths are timed at both grades.
set grade 900
if {[info exists ::env(ECO_GRADE)] && $::env(ECO_GRADE) ne ""} {
  set grade $::env(ECO_GRADE)
}
switch -- $grade {
  850 { set grade_sdc constraints/apc_bank_func.sdc; set grade_suffix _850 }
  900 { set grade_sdc constraints/apc_bank_900_func.sdc; set grade_suffix "" }
  default { error "timing: ECO_GRADE must be 850 or 900, not $grade" }
}


# LIBRARIES
# One corner a session, as for the bank's views.
source $::env(PLATFORM_TCL)
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
define_corners $corner
foreach lib [dict get $libraries $corner] {
  read_liberty -corner $corner $lib
}

# DESIGN, CONSTRAINTS AND PARASITICS
# Functional mode, with the SDC's case analysis on the scan controls. A
# constraint that matches nothing, or a SPEF from another database, stops
# the session.
read_db $::env(ECO_DB)
set ::clock_tree_built 1
sta::redirect_string_begin
# The extracted wires are read before the constraints as well, so that the
# port budgets' reference register is chosen on them, as in sign-off.
read_spef $::env(ECO_SPEF)
read_sdc $grade_sdc
read_spef $::env(ECO_SPEF)
set read_log [sta::redirect_string_end]
puts -nonewline $read_log
if {[regexp -line {^.*not found.*$} $read_log message]} {
  error "timing: $message"
}
if {[info exists ::env(ECO_TIMING_CHANGE)] && $::env(ECO_TIMING_CHANGE) ne ""} {
  puts "timing: sourcing $::env(ECO_TIMING_CHANGE)"
  source $::env(ECO_TIMING_CHANGE)
}

set results [open $report_dir/timing_${label}_${corner}${grade_suffix}.txt w]
puts $results "GRADE $grade MHz"
proc result {line} {
  puts $line
  puts $::results $line
}

# PATH GROUPS
# The open-field selects carry the clamp, the result registers take the accept
# term and the reason bits, and the booked fields lose the borrow. These names
# are in both databases. Each net of the change follows, as far as it exists.
set result_pins [dict create]
foreach pin [get_pins -quiet {result_record*/D}] {
  if {![regexp {^result_record\[(\d+)\]\$} [get_full_name $pin] -> bit]} {
    continue
  }
  set field [expr {$bit >= 40 ? "position" : $bit >= 20 ? "open_buy" : "open_sell"}]
  dict lappend result_pins $field $pin
}
set groups [list \
  select_new -through [get_nets -quiet {u_check.select_new_buy u_check.select_new_sell}] \
  select_old -through [get_nets -quiet {u_check.select_old_buy u_check.select_old_sell}] \
  accepted -to [get_pins -quiet {result_accepted$_DFF_P_/D result_write$_SDFF_PN0_/D}] \
  reason -to [get_pins -quiet {result_reason*/D}]]
foreach field {position open_buy open_sell} {
  lappend groups $field -to [expr {[dict exists $result_pins $field] ? [dict get $result_pins $field] : {}}]
}

# A tie net is a constant and a net without loads has no path, so neither is
# timed.
set file [open $::env(ECO_NETS)]
set changed_nets [split [string trim [read $file]] "\n"]
close $file
foreach name $changed_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    if {$judged} {
      error "timing: changed net $name is not in $::env(ECO_DB)"
    }
    result [format "SLACK %-4s %-4s net %-22s new in B" $label $corner $name]
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {[string match TIE* $driver]} {
    result [format "SLACK %-4s %-4s net %-22s constant (%s)" $label $corner $name $driver]
  } elseif {$loads == 0} {
    result [format "SLACK %-4s %-4s net %-22s no loads" $label $corner $name]
  } else {
    lappend groups "net $name" -through [get_nets $name]
  }
}

# SETUP AND HOLD
# Setup and hold at this corner, judged on the B revision only. A group
# without a timed path fails there.
set failures 0
foreach {group option objects} $groups {
  set slacks {}
  foreach delay {max min} {
    set paths {}
    if {[llength $objects]} {
      set paths [find_timing_paths $option $objects -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      lappend slacks [format %.1f $slack] [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    } else {
      lappend slacks none FAIL
    }
  }
  lassign $slacks setup setup_verdict hold hold_verdict
  if {$judged} {
    incr failures [expr {($setup_verdict eq "FAIL") + ($hold_verdict eq "FAIL")}]
  } else {
    set setup_verdict ""
    set hold_verdict ""
  }
  result [format "SLACK %-4s %-4s %-26s setup %7s %-4s hold %7s %-4s" $label $corner $group \
    $setup $setup_verdict $hold $hold_verdict]
}

# SELECT RESERVE
# Setup slack at SS through each booking select, the reserve that the base
# kept for the clamp.
if {$corner eq "slow"} {
  foreach select {select_new_buy select_old_buy select_new_sell select_old_sell} {
    set paths [find_timing_paths -through [get_nets -quiet u_check.$select] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      incr failures
      result [format "RESERVE %-4s %-15s none FAIL no timed path" $label $select]
      continue
    }
    set path [lindex $paths 0]
    result [format "RESERVE %-4s %-15s %6.1f ps from %s to %s" $label $select [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay max -through [get_nets {u_check.select_*}] -fields {slew cap fanout} -digits 1 \
    > $report_dir/timing_${label}_select_path${grade_suffix}.rpt
}

# WHOLE BLOCK
result [format "WHOLE %-4s %-4s setup %.1f hold %.1f" $label $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/timing_${label}_${corner}${grade_suffix}_checks.rpt
if {!$judged} {
  result "TIMING NOT JUDGED: the base, for comparison"
} elseif {$failures} {
  result "TIMING FAIL $failures"
  close $results
  error "timing: $failures changed path groups miss at $corner"
} else {
  result "TIMING PASS"
}
close $results
