# CLOCK FEEDS
# Sourced by the clock tree stage once the register trees of clk_core and
# clk_cfg are built, the constraints read with propagated clocks and the
# parasitics estimated from placement.
#
# Banks. Left to the tree builder, the banks went on a macro tree of their own
# and the register tree was delayed to meet them, which put the top's
# registers at 691 ps at SS and cost 8,561 hold buffers (run top-route-2).
# Here each bank's clock pin gets a buffer chain of its own from the clk_core
# pin, whose length is fitted so that the pin's arrival plus the bank's own
# insertion delay, as its slow view gives it, meets the mean arrival at the
# top's registers. Where even the fastest chain to the farthest bank is later
# than that, the register tree is delayed at its root to match.
#
# clk_cfg. The chip delivers clk_cfg and clk_core with aligned edges, and
# every crossing is timed as synchronous, but the clk_cfg tree is far smaller
# than the clk_core tree and came out 480 ps earlier at SS. A delay chain
# between the clk_cfg pin and its tree's root brings its mean register
# arrival to that of clk_core.

source flow/apc_top/clock_procs.tcl

# BANKS
# Each bank's chain starts beside the clk_core pin and runs east along the south
# edge and north beside the banks' west edge, 6 um clear of it. The farthest
# bank is first fitted for its least arrival, and where that is later than
# the register tree allows, the register tree gets a delay chain of its own
# between the pin and its root.
set clock_feeds::insertion [dict create \
  slow [clock_feeds::bank_insertion $::env(TOP_BANK_SLOW_LIB)] \
  fast [clock_feeds::bank_insertion $::env(TOP_BANK_FAST_LIB)]]
set clock_feeds::core_mean [clock_feeds::mean clk_core]
puts [format "clock_feeds: clk_core register mean %.1f ps at SS, %.1f ps at FF; bank insertion %.1f and %.1f ps" \
  [dict get $clock_feeds::core_mean slow] [dict get $clock_feeds::core_mean fast] \
  [dict get $clock_feeds::insertion slow] [dict get $clock_feeds::insertion fast]]

set clock_feeds::core_net [[$clock_feeds::block findBTerm clk_core] getNet]
set clock_feeds::register_roots [lmap iterm [$clock_feeds::core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
lassign [clock_feeds::port_point clk_core] port_x port_y
set clock_feeds::banks {}
foreach inst [$clock_feeds::block getInsts] {
  if {[[$inst getMaster] getName] eq "apc_bank"} {
    set iterm [$inst findITerm clk_core]
    lassign [clock_feeds::pin_point $iterm] pin_x pin_y
    set lane_x [expr {$pin_x - 6.0}]
    dict set clock_feeds::banks [$inst getName] [list $iterm \
      [list $port_x [expr {$port_y + 2.0}] $lane_x [expr {$port_y + 2.0}] $lane_x $pin_y] \
      [expr {abs($lane_x - $port_x) + abs($pin_y - $port_y)}]]
  }
}
set farthest [lindex [lsort -real -decreasing -stride 2 -index {1 2} $clock_feeds::banks] 0]
lassign [dict get $clock_feeds::banks $farthest] iterm path
clock_feeds::fit clock_feed_$farthest $clock_feeds::core_net $path BUFx12_ASAP7_75t_L [list $iterm] \
  $farthest/clk_core clk_core 0.0
set least [tcl::mathfunc::min {*}[dict values $clock_feeds::tried(clock_feed_$farthest)]]
set wanted [expr {$least + [dict get $clock_feeds::insertion slow]}]

# REGISTER TREE DELAY
if {$wanted > [dict get $clock_feeds::core_mean slow] + 6.0} {
  set first_root [lindex $clock_feeds::register_roots 0]
  set measured [[$first_root getInst] getName]/[[$first_root getMTerm] getName]
  set root_arrival [dict get [clock_feeds::arrival $measured clk_core] slow]
  lassign [clock_feeds::pin_point $first_root] root_x root_y
  set rise [expr {$root_y > $port_y + 40.0 ? 40.0 : max(4.0, $root_y - $port_y)}]
  set path [list $port_x [expr {$port_y + 2.0}] $port_x [expr {$port_y + $rise}]]
  clock_feeds::fit clock_delay_core $clock_feeds::core_net $path BUFx2_ASAP7_75t_L $clock_feeds::register_roots \
    $measured clk_core [expr {$root_arrival + $wanted - [dict get $clock_feeds::core_mean slow]}]
  set clock_feeds::core_mean [clock_feeds::mean clk_core]
  puts [format "clock_feeds: clk_core register mean %.1f ps at SS, %.1f ps at FF, after its delay chain" \
    [dict get $clock_feeds::core_mean slow] [dict get $clock_feeds::core_mean fast]]
}

# BANK CHAINS
set target [expr {[dict get $clock_feeds::core_mean slow] - [dict get $clock_feeds::insertion slow]}]
dict for {bank feed} $clock_feeds::banks {
  lassign $feed iterm path
  set count [clock_feeds::fit clock_feed_$bank $clock_feeds::core_net $path BUFx12_ASAP7_75t_L [list $iterm] \
    $bank/clk_core clk_core $target]
}
dict for {bank feed} $clock_feeds::banks {
  set arrivals [clock_feeds::arrival $bank/clk_core clk_core]
  puts [format "clock_feeds: %s/clk_core %.1f ps at SS and %.1f ps at FF, bank registers near %.1f and %.1f ps against means of %.1f and %.1f ps" \
    $bank [dict get $arrivals slow] [dict get $arrivals fast] \
    [expr {[dict get $arrivals slow] + [dict get $clock_feeds::insertion slow]}] \
    [expr {[dict get $arrivals fast] + [dict get $clock_feeds::insertion fast]}] \
    [dict get $clock_feeds::core_mean slow] [dict get $clock_feeds::core_mean fast]]
}

# CLK_CFG
# The delay chain runs north from the clk_cfg pin toward the tree's root, with
# BUFx2 stages.
set clock_feeds::cfg_net [[$clock_feeds::block findBTerm clk_cfg] getNet]
set clock_feeds::cfg_roots [lmap iterm [$clock_feeds::cfg_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
if {[llength $clock_feeds::cfg_roots] == 0} {
  error "clock_feeds: nothing on the clk_cfg pin"
}
lassign [clock_feeds::port_point clk_cfg] cfg_x cfg_y
set first_root [lindex $clock_feeds::cfg_roots 0]
lassign [clock_feeds::pin_point $first_root] root_x root_y
set measured [[$first_root getInst] getName]/[[$first_root getMTerm] getName]
set clock_feeds::cfg_mean [clock_feeds::mean clk_cfg]
set root_arrival [dict get [clock_feeds::arrival $measured clk_cfg] slow]
puts [format "clock_feeds: clk_cfg register mean %.1f ps at SS, %.1f ps at FF, before its delay chain" \
  [dict get $clock_feeds::cfg_mean slow] [dict get $clock_feeds::cfg_mean fast]]
set rise [expr {$root_y > $cfg_y + 40.0 ? 40.0 : max(4.0, $root_y - $cfg_y)}]
set path [list $cfg_x [expr {$cfg_y + 2.0}] $cfg_x [expr {$cfg_y + $rise}]]
set count [clock_feeds::fit clock_delay_cfg $clock_feeds::cfg_net $path BUFx2_ASAP7_75t_L $clock_feeds::cfg_roots \
  $measured clk_cfg [expr {[dict get $clock_feeds::core_mean slow] - [dict get $clock_feeds::cfg_mean slow] + $root_arrival}]]
set clock_feeds::cfg_mean [clock_feeds::mean clk_cfg]
puts [format "clock_feeds: clk_cfg register mean %.1f ps at SS and %.1f ps at FF against clk_core's %.1f and %.1f ps" \
  [dict get $clock_feeds::cfg_mean slow] [dict get $clock_feeds::cfg_mean fast] \
  [dict get $clock_feeds::core_mean slow] [dict get $clock_feeds::core_mean fast]]
