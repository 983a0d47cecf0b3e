set input_db 3_place.odb
source flow/apc_top/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set clock_net [[$block findBTerm clk_core] getNet]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# MAP SRAM CLOCK PINS
# The tree builder would put the map SRAMs on one macro tree with the banks,
# balanced apart from the registers, which clocks the SRAMs well ahead of
# their flops. Their clock pins are taken off the clock here and join the
# register tree below.
set map_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "fakeram7_256x32"} {
    lappend map_clock_pins $iterm
  }
}
foreach iterm $map_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $map_clock_pins] map SRAM clock pins held back"

# CLOCK TREE
# Each bank's clock pin stays a sink. The builder puts the banks on their own
# macro tree and balances it against the register tree with the insertion
# delay that the bank's view gives for its clock pin.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers

# MAP SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest leaf net of the clk_core register
# tree, so that it is clocked with the port's flops. A leaf is a net driven by
# a clock buffer whose loads are registers, with no macro or clock gate.
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$master isBlock] || [string match ICG* [$master getName]]} {
        incr others
      } else {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && !$others && $driver ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves [clock_leaves $clock_net]
puts "cts: [llength $leaves] leaf nets on the clk_core tree"
foreach iterm $map_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the clk_core register tree found"
  }
  $iterm connect $best
  puts [format "cts: %s/clk on %s, %.1f um from its buffer" [[$iterm getInst] getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
global_connect

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_constraints
source flow/apc_top/clock_report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Setup at SS and hold at FF each get 10 ps of margin over the estimated
# wires. The port reject paths keep far more than the B stepping's 80 ps, so
# they need no margin of their own.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
global_connect

# DETAILED PLACEMENT
detailed_placement -max_displacement {120 90}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/apc_top/clock_report.tcl
source flow/apc_top/report.tcl
write_db $stage_dir/4_cts.odb
