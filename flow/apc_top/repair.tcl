set input_db 5_route.odb
set clock_tree_built 1
source flow/apc_top/load.tcl

set block [ord::get_db_block]
file mkdir $stage_dir/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# POST-ROUTE REPAIR
# Only what the extracted wires still show is repaired here: setup and hold
# misses, and slew or capacitance violations. Port buffers, the grid and the port
# net names are built in their own stages before routing. With nothing to
# repair, the routed database passes through unchanged.
#
# The repair reads the extracted wires of the extraction stage, through a SPEF
# for each corner. An extraction in this session would drop the router's
# patches, and an incremental route then found 411,568 violations in its first
# pass (top-route-4).
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/5_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
# The fanout count is left out: sta::max_fanout_violation_count crashed in CheckFanouts on the
# routed top of clean-4. The sign-off command's electrical check still judges fanout.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "repair: setup WNS %.1f ps, hold WNS %.1f ps, %d slew or capacitance violations" \
  $setup_wns $hold_wns $electrical]
if {$setup_wns >= 0 && $hold_wns >= 0 && $electrical == 0} {
  puts "repair: nothing to repair"
  write_db $stage_dir/5_route_repair.odb
  return
}

# Every placed cell is locked, so that legalization moves only the new cells.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
global_route -start_incremental

# REPAIR
# Hold gets 6 ps of margin on the extracted wires, the part of the gap to flat
# timing across the levels that a routed top alone does not see.
if {$electrical} {
  repair_design
}
if {$setup_wns < 0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
if {$hold_wns < 6} {
  repair_timing -hold -hold_margin 6 -max_buffer_percent 2
}
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "repair: [llength $new_insts] new cells"

# REROUTE
# The wires of every net that a new buffer touches are removed, and the router
# routes them again around the wiring that stays.

set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repair_route.rpt
detailed_route -droute_end_iter 64 \
  -output_drc $stage_dir/reports/repair_drc.rpt -output_maze $stage_dir/reports/repair_maze.log -verbose 1

# VIOLATIONS
set violations 0
if {[file exists $stage_dir/reports/repair_drc.rpt]} {
  set report [open $stage_dir/reports/repair_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "repair: $violations violations left by the detailed router"
write_db $stage_dir/5_route_repair.odb
if {$violations} {
  error "detailed route left $violations violations"
}
