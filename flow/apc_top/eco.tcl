set input_db 5_route.odb
set clock_tree_built 1
source flow/apc_top/load.tcl

set block [ord::get_db_block]
file mkdir $stage_dir/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# EXTRACTED PARASITICS
# Hold on the routed top read -5.3 ps in top-route-4, on 12 core to cfg read
# data paths and a few shift paths, after +1.6 ps at global route. The repair
# reads the extracted wires of the extraction stage, through a SPEF for each
# corner. An extraction in this session would drop the router's patches, and
# the incremental route then found 411,568 violations in its first pass.
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/5_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Every placed cell is locked, so that legalization moves only the new buffers.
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

# PORT BUFFERS
# Sign-off wants a buffer between each port and the logic behind it, and the
# top's placement buffered no port: 142 ports met logic directly in
# top-route-4, and two verdict outputs driven by an INVx1 broke the slew limit.
# Each such input gets a BUFx2 and each such output a BUFx4 beside its pin.
# Clock ports feed the tree's own buffers and are left alone.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
set power [$block findNet VDD]
set ground [$block findNet VSS]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core clk_cfg}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![is_buffer [$iterm getInst]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  set name port_buffer_$port_index
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    # The port keeps its own net, whose name is the port's, so that a written
    # netlist does not assign the port to itself.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  foreach iterm [$buffer getITerms] {
    switch [$iterm getSigType] {
      POWER { $iterm connect $power }
      GROUND { $iterm connect $ground }
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_index
}
puts "eco: $port_index port buffers"
detailed_placement

# HOLD REPAIR
# The nets behind the new port buffers have no extracted wires, so their
# short paths read faster than they will be, which errs on the safe side.
repair_timing -hold -hold_margin 6 -max_buffer_percent 2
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
puts "eco: [llength $new_insts] new cells, port and hold buffers"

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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco.rpt
detailed_route -droute_end_iter 64 \
  -output_drc $stage_dir/reports/eco_drc.rpt -output_maze $stage_dir/reports/eco_maze.log -verbose 1

# VIOLATIONS
set violations 0
if {[file exists $stage_dir/reports/eco_drc.rpt]} {
  set report [open $stage_dir/reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco: $violations violations left by the detailed router"
write_db $stage_dir/5_route_eco.odb
if {$violations} {
  error "detailed route left $violations violations"
}
