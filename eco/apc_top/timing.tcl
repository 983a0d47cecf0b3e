source $::env(TOP_VARS)
source $::env(PLATFORM_TCL)
set corner $::env(ECO_CORNER)
set label $::env(ECO_LABEL)
set changed [expr {$label ne "base"}]
set out_dir $::env(TOP_DIR)/reports
file mkdir $out_dir
set reserve_ps 80.0

# GRADE
# The flow closes at 900 MHz, and the changed paths are timed at both grades.
set grade 900
if {[info exists ::env(ECO_GRADE)] && $::env(ECO_GRADE) ne ""} {
  set grade $::env(ECO_GRADE)
}
switch -- $grade {
  850 { set grade_sdc constraints/apc_top_func.sdc; set grade_suffix _850 }
  900 { set grade_sdc constraints/apc_top_900_func.sdc; set grade_suffix "" }
  default { error "timing: ECO_GRADE must be 850 or 900, not $grade" }
}


# LIBRARIES AND DESIGN
# One corner a session, as sign-off times it.
if {$corner eq "slow"} {
  set libs [concat $::env(SLOW_LIB_FILES) $::env(TOP_BANK_SLOW_LIB)]
} else {
  set libs [concat $::env(FAST_LIB_FILES) $::env(TOP_BANK_FAST_LIB)]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# The functional mode as sign-off reads it, with the SDC's case analysis.
set ::clock_tree_built 1
# The extracted wires are read before the constraints as well, so that the
# port budgets' reference register is chosen on them, as in sign-off.
read_spef $::env(ECO_SPEF)
read_sdc $grade_sdc
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $::env(ECO_SPEF)
if {[info exists ::env(ECO_TIMING_CHANGE)] && $::env(ECO_TIMING_CHANGE) ne ""} {
  puts "timing: sourcing $::env(ECO_TIMING_CHANGE)"
  source $::env(ECO_TIMING_CHANGE)
}

# CHANGED PINS
# On the changed database every pin that the change moved is a load of a net
# named eco_*, outside the spares. The list is written there and read for the
# base, where the same pins sit on their old nets.
set pin_file $out_dir/changed_pins.txt
if {$label eq "eco"} {
  set groups [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match eco_* $name]} continue
    if {[regexp {^eco_port(\d)_} $name -> port]} {
      set group "port$port"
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
if {![file exists $pin_file]} {
  error "timing: $pin_file is missing; the changed database is timed first"
}
set file [open $pin_file]
set groups [dict create]
foreach line [split [string trim [read $file]] "\n"] {
  dict set groups {*}$line
}
close $file
if {[dict size $groups] != 9} {
  error "timing: [dict size $groups] groups of changed pins, 9 expected (8 ports and the control register)"
}

# SLACK THROUGH THE CHANGED PINS
# A register's data pin is an endpoint, any other pin a point that the path
# passes.
proc worst {pins delay} {
  set worst {}
  foreach pin $pins {
    set found [get_pins -quiet $pin]
    if {$found eq ""} {
      error "timing: no pin $pin"
    }
    if {[string match */D $pin]} {
      set paths [find_timing_paths -to $found -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -through $found -path_delay $delay -group_path_count 1]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set failures 0
set results [open $out_dir/timing_${label}_${corner}${grade_suffix}.txt w]
puts $results "GRADE $grade MHz"
proc result {line} {
  global results
  puts $line
  puts $results $line
}

foreach group [lsort [dict keys $groups]] {
  set pins [dict get $groups $group]
  set verdicts {}
  foreach delay {max min} {
    set slack [worst $pins $delay]
    if {$slack eq {}} {
      set text none
      set verdict FAIL
    } else {
      set text [format %.1f $slack]
      set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    }
    lappend verdicts $text $verdict
  }
  lassign $verdicts setup setup_verdict hold hold_verdict
  if {$changed} {
    if {$setup_verdict eq "FAIL"} { incr failures }
    if {$hold_verdict eq "FAIL"} { incr failures }
  } else {
    set setup_verdict ""
    set hold_verdict ""
  }
  result [format "SLACK %-4s %-4s %-8s setup %8s %-4s hold %8s %-4s (%d pins)" $label $corner $group \
    $setup $setup_verdict $hold $hold_verdict [llength $pins]]
}

# HALT REGISTER AND RESERVE
# The halt register is the spare flop that the halt's next-state net feeds.
# Through each port's halted net the halt enters the disabled reject and reason
# bit 0, and from them the route register's reject, bank-valid and reason
# inputs. At SS every such path keeps the B stepping's reserve.
if {$changed} {
  set halt_flop {}
  foreach iterm [[$block findNet eco_halt_next] getITerms] {
    if {[$iterm isInputSignal]} {
      set halt_flop [[$iterm getInst] getName]
    }
  }
  set cell [get_cells $halt_flop]
  foreach delay {max min} {
    set from [get_property [lindex [find_timing_paths -from $cell -path_delay $delay -group_path_count 1] 0] slack]
    set to [get_property [lindex [find_timing_paths -to $cell -path_delay $delay -group_path_count 1] 0] slack]
    if {$from < 0 || $to < 0} {
      incr failures
    }
    result [format "SLACK %-4s %-4s %-8s %s from %.1f to %.1f %s" $label $corner halt $delay $from $to \
      [expr {$from < 0 || $to < 0 ? "FAIL" : "PASS"}]]
  }
  report_checks -from $cell -path_delay max -fields {slew cap fanout} -digits 1 > $out_dir/timing_${label}_${corner}${grade_suffix}_halt_path.rpt
  if {$corner eq "slow"} {
    for {set port 0} {$port < 8} {incr port} {
      set paths [find_timing_paths -from $cell -through [get_nets eco_port${port}_halted] -path_delay max \
        -group_path_count 1]
      if {![llength $paths]} {
        incr failures
        result "RESERVE port$port none FAIL no timed path from $halt_flop through eco_port${port}_halted"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set verdict [expr {$slack >= $reserve_ps ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
      result [format "RESERVE port%d %.1f ps %s to %s" $port $slack $verdict \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# WHOLE DESIGN
result [format "WHOLE %-4s %-4s setup %.1f hold %.1f" $label $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/timing_${label}_${corner}${grade_suffix}_checks.rpt
if {!$changed} {
  result "TIMING NOT JUDGED: the base, for comparison"
} elseif {$failures} {
  result "TIMING FAIL $failures"
  close $results
  error "timing: $failures changed path groups fail at $corner"
} else {
  result "TIMING PASS"
}
close $results
