# Usage: openroad -exit -no_init scripts/macro_clock_slew.tcl, from the repository's root, with
# MACRO_SLEW_DB, MACRO_SLEW_SPEF, MACRO_SLEW_VARS (the top's ORFS settings) and MACRO_SLEW_BANK_LIB
# (the bank's typical view) in the environment, and MACRO_SLEW_CHANGE for the self-test.
# The sign-off's slew check leaves macro and block clock pins out, so the clock pins of the top's
# map SRAMs and banks are held here to the 60 ps at TT that the specification sets for clock pins.

set limit_ps 60.0
set expected [dict create fakeram7_256x32 8 apc_bank 4]
set clock_pins [dict create fakeram7_256x32 clk apc_bank clk_core]

proc stop {message} {
  puts "macro_clock_slew: FAIL $message"
  puts "MACRO CLOCK SLEW FAIL"
  exit 1
}

foreach name {MACRO_SLEW_DB MACRO_SLEW_SPEF MACRO_SLEW_VARS MACRO_SLEW_BANK_LIB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is unset or missing"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

# LIBRARIES AND DESIGN
source $::env(MACRO_SLEW_VARS)
source $::env(PLATFORM_TCL)
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(MACRO_SLEW_BANK_LIB)] {
  read_liberty $lib
}
read_db $::env(MACRO_SLEW_DB)
set block [ord::get_db_block]
if {[$block getName] ne "apc_top"} {
  stop "$::env(MACRO_SLEW_DB) holds [$block getName], not apc_top"
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc constraints/apc_top_func.sdc} error]
read_spef $::env(MACRO_SLEW_SPEF)
set log [sta::redirect_string_end]
if {$failed} {
  stop "reading the constraints: $error"
}
if {[regexp -line {^.*(not found|does not match).*$} $log message]} {
  stop $message
}
if {[info exists ::env(MACRO_SLEW_CHANGE)] && $::env(MACRO_SLEW_CHANGE) ne ""} {
  puts "macro_clock_slew: sourcing $::env(MACRO_SLEW_CHANGE)"
  source $::env(MACRO_SLEW_CHANGE)
}

# SLEW AT EACH CLOCK PIN
set found [dict create]
set failures 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_pins $master]} {
    continue
  }
  dict incr found $master
  set pin [get_pins -quiet "[$inst getName]/[dict get $clock_pins $master]"]
  if {$pin eq ""} {
    incr failures
    puts "macro_clock_slew: [$inst getName] has no clock pin FAIL"
    continue
  }
  set slew [get_property $pin slew_max]
  set verdict [expr {$slew <= $limit_ps ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "macro_clock_slew: %s %.1f ps %s" [get_full_name $pin] $slew $verdict]
}
dict for {master count} $expected {
  set seen [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$seen != $count} {
    incr failures
    puts "macro_clock_slew: $seen instances of $master, $count expected FAIL"
  }
}
if {$failures} {
  puts "MACRO CLOCK SLEW FAIL $failures"
  exit 1
}
puts "MACRO CLOCK SLEW PASS"
