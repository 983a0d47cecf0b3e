set input_db 3_place.odb
source flow/apc_top/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set clock_net [[$block findBTerm clk_core] getNet]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# MACRO CLOCK PINS
# The tree builder would put the map SRAMs and the banks on one macro tree,
# balanced apart from the registers, which clocks the SRAMs well ahead of
# their flops. Their clock pins are taken off the clock here: the SRAMs join
# the register tree below, and the banks get feeds of their own.
set map_clock_pins {}
set bank_clock_pins {}
foreach iterm [$clock_net getITerms] {
  switch [[[$iterm getInst] getMaster] getName] {
    fakeram7_256x32 { lappend map_clock_pins $iterm }
    apc_bank { lappend bank_clock_pins $iterm }
  }
}
foreach iterm [concat $map_clock_pins $bank_clock_pins] {
  $iterm disconnect
}
puts "cts: [llength $map_clock_pins] map SRAM and [llength $bank_clock_pins] bank clock pins held back"

# CLOCK TREE
# The register trees of both clocks.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers

# MAP SRAMS ON THE REGISTER TREE
# Each SRAM is clocked from the nearest leaf's level of the clk_core register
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

# The nearest leaf net to a point, by the distance to its driver.
proc nearest_leaf {leaves x y} {
  set best ""
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "no leaf of the clk_core register tree found"
  }
  return $best
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A SRAM's clock pin on a leaf net loaded that leaf past the slew limit in the
# trial run, so each SRAM gets a BUFx4 of its own beside its pin, driven from
# the net that feeds the nearest leaf's buffer. It then arrives about with the
# leaf.
set leaves [clock_leaves $clock_net]
puts "cts: [llength $leaves] leaf nets on the clk_core tree"
set index 0
foreach iterm $map_clock_pins {
  lassign [pin_center $iterm] x y
  lassign [nearest_leaf $leaves $x $y] leaf distance
  set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  set name clock_sram_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {$x + round(2 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/clk on %s beside it, fed from %s, whose leaf %s drives %.1f um away" \
    [[$iterm getInst] getName] $name [$parent getName] [$leaf getName] [expr {double($distance) / $dbu}]]
  incr index
}
global_connect
estimate_parasitics -placement

# BANK AND CLK_CFG FEEDS
# Both are fitted against the mean arrival at the clk_core registers, which
# exists only once the tree is built and the clocks are propagated.
set ::clock_tree_built 1
read_constraints
source flow/apc_top/clock_feeds.tcl

# CLOCK PIN SLEW
# The tree builder hangs a few far registers on a leaf whose other sinks lie
# elsewhere: in clean-15, port 0's reject_reason[0] to [2] sat 47 um below
# their clock gate and 72 um from their leaf buffers, read 54 to 56 ps at SS
# on placement wires and 66.8 ps at SS after extraction, 60.8 ps at TT against
# the sign-off's 60. Each register clock pin over 50 ps at SS on placement
# wires therefore gets a leaf buffer of its own beside it, a BUFx4 fed from
# the net that feeds its present leaf buffer, so that it keeps its clock gate
# and its depth in the tree. A pin that hangs on no buffer is fed from its own
# net. A second slow pin of the same feed net within 20 um of such a buffer
# joins it. Macro and block clock pins keep their own feeds (above and
# flow/apc_top/clock_feeds.tcl).
set slew_limit 50.0
set join_distance [expr {20 * $dbu}]
estimate_parasitics -placement
set slew_buffers {}
set moved 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin slew_max] <= $slew_limit} {
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  set feed $net
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  lassign [pin_center $iterm] x y
  set buffer ""
  foreach entry $slew_buffers {
    lassign $entry candidate candidate_feed buffer_x buffer_y
    if {$candidate_feed eq $feed && abs($buffer_x - $x) + abs($buffer_y - $y) <= $join_distance} {
      set buffer $candidate
      break
    }
  }
  if {$buffer eq ""} {
    set name clock_slew_[llength $slew_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x + round(2 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    lappend slew_buffers [list $buffer $feed $x $y]
  }
  puts [format "cts: %s at %.1f ps at SS on %s, moved to %s fed from %s" [get_full_name $pin] \
    [get_property $pin slew_max] [$net getName] [$buffer getName] [$feed getName]]
  $iterm disconnect
  $iterm connect [[$buffer findITerm Y] getNet]
  incr moved
}
puts "cts: $moved register clock pins over $slew_limit ps at SS, [llength $slew_buffers] leaf buffers added for them"
global_connect
estimate_parasitics -placement
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && [get_property $pin slew_max] > $slew_limit} {
    puts [format "cts: %s still at %.1f ps at SS" [get_full_name $pin] [get_property $pin slew_max]]
  }
}

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# SCAN ORDER
# Chains 0 to 3 are the top's own; their flops are ordered by clock net
# (flow/scan_order.tcl), so that shift paths between two clock nets are few.
# A synchronizer's first stage, whose D hangs on a reset pin's net or a
# buffer of it, is never the last of a chain.
set reset_nets {}
foreach name {rst_core_n rst_cfg_n} {
  set nets [list [[$block findBTerm $name] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend reset_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
}
source flow/scan_order.tcl
scan_order::run $block {0 1 2 3} $reset_nets
estimate_parasitics -placement
write_db $stage_dir/4_1_feeds.odb

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean clock arrival at the registers, so the
# constraints are read again on the finished tree.
read_constraints
source flow/apc_top/bank_margin.tcl
source flow/apc_top/clock_report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Setup at SS gets 10 ps of margin over the estimated wires, and hold at FF
# 14 ps, both derived in the specification's timing budgets from the spread of
# the placement estimate against extraction. The port reject
# paths keep far more than the B stepping's 80 ps, so they need no margin of
# their own. Paths into the banks take the same hold margin as any other: the
# routed top's clock feeds are balanced on the extracted wires before the
# post-route repair (flow/apc_top/clock_balance.tcl), which restores the
# balance that this stage fits. Their setup keeps 40 ps more for flat timing
# (flow/apc_top/bank_margin.tcl). Hold is repaired with the delay cells of the
# specification's repair margins, HB1 to HB4 in RVT, which the other repairs
# may not use; the hold repair keeps setup at its margin.
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 14 -setup_margin 10 -max_buffer_percent 30
set_dont_use [get_lib_cells $hold_cells]
global_connect

# DETAILED PLACEMENT
detailed_placement -max_displacement {120 90}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/apc_top/clock_report.tcl
source flow/apc_top/report.tcl
write_db $stage_dir/4_cts.odb
