set input_db 3_place.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M6 -clock M4-M6
set clock_net [[$block findBTerm clk_core] getNet]

# SCAN OUTPUT BUFFERS
# The chains are stitched after the port buffers are in, so each scan_out still
# hangs on the last flop of its chain. It gets a buffer beside its pin, like
# every other port.
set core_x [[$block getCoreArea] xMin]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set chain_net [$bterm getNet]
  set name [regsub -all {[][]} [$bterm getName] _]
  set port_net [odb::dbNet_create $block ${name}port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}buffer]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $core_x [[$bterm getBBox] yMin]
  $buffer setPlacementStatus PLACED
}

# MACRO CLOCK PINS
# The tree builder would give the memories a tree of their own, balanced apart
# from the registers, which costs hold buffers at every memory input. Their
# clock pins are taken off the clock here and join the register tree below.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] memory clock pins held back"

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# MEMORIES ON THE REGISTER TREE
# Each memory clock pin gets a buffer of its own beside it, fed from the root
# net of the register tree, which the builder names after the clock. The
# memories are then clocked ahead of the flops' mean arrival, by about 50 ps at
# FF and 100 ps at SS after extraction. This is intended, because every memory
# input needs 50 ps of hold and the limit SRAM read is the tightest path of the
# bank.
set register_root [$block findNet clk_core_regs]
if {$register_root eq "NULL"} {
  error "the clock tree has no register root net clk_core_regs"
}
set index 0
foreach iterm $macro_clock_pins {
  set box [$iterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  $iterm connect $register_root
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
    -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -buffer_name clkbuf_memory_$index -net_name clknet_memory_$index -location [list $x $y]
  incr index
}
global_connect

# WIDE LEAVES
# The tree is built on M5 wire estimates, but its leaves are routed low beside
# the flops. A leaf that spanned 50 um reached 68 ps of clock slew at SS after
# extraction, over the limit of 60 ps at TT. Every leaf wider than 30 um is
# split at its median, and the far half gets a copy of the leaf buffer on the
# same input net.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  if {[llength $sinks] < 4} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= 30 * $dbu} {
    continue
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set leaf [$driver getInst]
  set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_split]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set far_x 0
  set far_y 0
  foreach sink $far {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    incr far_x $x
    incr far_y $y
  }
  $copy setLocation [expr {$far_x / [llength $far]}] [expr {$far_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  incr split
}
puts "cts: $split leaves split"
global_connect

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# SCAN ORDER
# Each chain's flops are ordered by clock net (flow/scan_order.tcl), so that
# shift paths between two clock nets are few.
source flow/scan_order.tcl
scan_order::run $block {0 1 2 3} {}
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again with propagated clocks.
# The port registers stay at the mean (specification, clock tree).
set ::clock_tree_built 1
read_constraints
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Setup keeps the 80 ps that the B stepping's clamp needs on the booking select
# path, in the hold repair too. The hold margin of 15 ps is derived in the
# specification's timing budgets from the spread of the placement estimate
# against extraction. Hold is repaired with the delay cells of the
# specification's repair margins, which no other repair may use.
repair_timing -setup -setup_margin 80 -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 15 -setup_margin 80 -max_buffer_percent 40
set_dont_use [get_lib_cells $hold_cells]
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
source flow/report.tcl
write_db $stage_dir/4_cts.odb
