# Timing of the paths that change 2 touches, one corner a session, on a routed
# database and its extracted SPEF. ECO_DB, ECO_SPEF, ECO_CORNER (slow or fast)
# and ECO_LABEL come from the environment.
source $::env(TOP_VARS)
source $::env(PLATFORM_TCL)
set corner $::env(ECO_CORNER)
set label $::env(ECO_LABEL)
set out_dir $::env(TOP_DIR)/timing
file mkdir $out_dir

# LIBRARIES AND DESIGN
if {$corner eq "slow"} {
  set libs [concat $::env(SLOW_LIB_FILES) $::env(TOP_BANK_SLOW_LIB)]
} else {
  set libs [concat $::env(FAST_LIB_FILES) $::env(TOP_BANK_FAST_LIB)]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ECO_DB)

# CONSTRAINTS AND PARASITICS
# The functional mode as sign-off reads it: the SDC's case analysis stays.
set ::clock_tree_built 1
read_sdc constraints/apc_top_func.sdc
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# ECO_SPEF set to "placement" estimates every wire from placement instead.
if {$::env(ECO_SPEF) eq "placement"} {
  estimate_parasitics -placement
  set label $label-placement
} else {
  read_spef $::env(ECO_SPEF)
}

set block [ord::get_db_block]

# CHANGED PINS
# Names keep the database's escaped brackets, which the timer reads as they are.
# On the ECO database every pin that the change moved is a load of a net named
# eco_*. The list is written there and read for the base, where the same pins
# sit on their old nets.
set pin_file $out_dir/changed_pins.txt
if {[string match eco* $label]} {
  set groups [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match eco_* $name]} continue
    if {[regexp {^eco_port(\d)_} $name -> port]} {
      set group "port $port"
    } else {
      set group "control"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match spare_* [$inst getName]]} {
        dict lappend groups $group "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set file [open $pin_file w]
  dict for {group pins} $groups {
    puts $file [list $group $pins]
  }
  close $file
}
set file [open $pin_file]
set groups [dict create]
foreach line [split [string trim [read $file]] "\n"] {
  dict set groups {*}$line
}
close $file

# SLACK THROUGH THE CHANGED PINS
# A register's data pin is taken as an endpoint, any other pin as a point
# that the path passes.
proc worst {pins delay} {
  set worst {}
  foreach pin $pins {
    if {[string match */D $pin]} {
      set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq {}} {
    return "none"
  }
  return [format %.1f $worst]
}

set results [open $out_dir/${label}_${corner}.txt w]
foreach group [lsort [dict keys $groups]] {
  set pins [dict get $groups $group]
  set line [format "SLACK %-5s %-6s %-9s setup %8s hold %8s  (%d pins)" $label $corner $group \
    [worst $pins max] [worst $pins min] [llength $pins]]
  puts $line
  puts $results $line
}

# HALT REGISTER
# On the ECO database the halt register is the spare flop that the halt net's
# driver reads.
if {[string match eco* $label]} {
  set halt_net [$block findNet eco_halt_next]
  foreach iterm [$halt_net getITerms] {
    if {[$iterm isInputSignal]} {
      set halt_flop [[$iterm getInst] getName]
    }
  }
  set cell [get_cells $halt_flop]
  foreach delay {max min} {
    set line [format "SLACK %-5s %-6s %-9s %s from %s to %s" $label $corner halt $delay \
      [format %.1f [get_property [lindex [find_timing_paths -from $cell -path_delay $delay -group_path_count 1] 0] slack]] \
      [format %.1f [get_property [lindex [find_timing_paths -to $cell -path_delay $delay -group_path_count 1] 0] slack]]]
    puts $line
    puts $results $line
  }
  report_checks -from $cell -path_delay max -fields {slew cap fanout} -digits 1 > $out_dir/${label}_${corner}_halt_path.rpt
}

# WHOLE DESIGN
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${label}_${corner}_checks.rpt
close $results
