# Hold slack of the top's shift paths within one clock net, on the global
# route estimate or on the extracted wires, for the spread between the two
# (specification, repair margins). Run by openroad from the project's root:
#
#   SPREAD_SOURCE=estimate|extracted SPREAD_OUT=FILE TOP_DIR=... openroad -exit -no_init scripts/shift_spread.tcl
#
# The estimate is a fresh global route of 5_route_global.odb with the stage's
# layer settings; the extracted side is 5_route.odb with 5_route.spef. Each
# line of the output is a scan input and its worst hold slack over SS and FF;
# hold cells between the two flops are passed.

set source $::env(SPREAD_SOURCE)
if {$source eq "estimate"} {
  set input_db 5_route_global.odb
} elseif {$source eq "extracted"} {
  set input_db 5_route.odb
} else {
  error "shift_spread: SPREAD_SOURCE is $source, not estimate or extracted"
}
set clock_tree_built 1
source flow/apc_top/load.tcl
set block [ord::get_db_block]

if {$source eq "estimate"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.3
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/5_route.spef
  }
}

# SHIFT PATHS WITHIN ONE CLOCK NET
set out [open $::env(SPREAD_OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set flop [$driver getInst]
  # Hold cells that the repair put on the path are passed.
  while {[regexp {^hold[0-9]+$} [$flop getName]]} {
    set driver [[[lindex [lmap iterm [$flop getITerms] {expr {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}}] 0] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set flop [$driver getInst]
  }
  if {![string match SDFH* [[$flop getMaster] getName]]} continue
  if {[[$flop findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} continue
  set pin [get_pins [$inst getName]/SI]
  puts $out "[get_full_name $pin]\t[format %.2f [get_property $pin slack_min]]"
  incr count
}
close $out
if {$count == 0} {
  error "shift_spread: no shift path within one clock net found"
}
puts "shift_spread: $count shift paths within one clock net, $source"
