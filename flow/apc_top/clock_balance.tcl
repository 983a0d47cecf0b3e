# CLOCK BALANCE ON EXTRACTION
# Sourced by the top's post-route repair (flow/apc_top/repair.tcl) with the
# extracted wires of the routed top read at SS and FF. The clock tree stage
# fits the bank feeds against the register tree on the placement estimate,
# which gives the register tree 44 to 60 ps more delay at SS than extraction
# does while it gives the feeds about their extracted delay (specification,
# clocking, "Bank feeds"). This step measures, on the extracted wires, each
# bank's clock pin arrival plus the bank's insertion delay against the mean
# arrival at the top's clk_core registers, and corrects the feeds by chains of
# BUFx2 stages:
#
# * a chain on the clk_core register tree, between the first two stages of
#   its delay chain, when the banks are late; its length is the one that
#   brings every bank nearest the mean at SS and FF;
# * a chain on the clk_cfg tree at the same place, so that the clk_cfg mean
#   follows the clk_core mean;
# * a chain beside the clock pin of any bank that is then still early.
#
# Each chain sits on a net a few microns long, so that only short nets lose
# their extracted wires in this session. The chains' nets are routed again
# with the repair's other nets. level_clock_balance returns the number of
# stages added.

source flow/apc_top/clock_procs.tcl

namespace eval clock_balance {
  variable tolerance 8.0
  variable longest 8
  variable master BUFx2_ASAP7_75t_L
}

# Offsets of each bank (pin arrival plus insertion) from the clk_core mean:
# {bank {slow ps fast ps}}, and the clk_cfg mean's offset as bank "clk_cfg".
proc clock_balance::offsets {} {
  set core [clock_feeds::mean clk_core]
  set cfg [clock_feeds::mean clk_cfg]
  set result {}
  foreach inst [$clock_feeds::block getInsts] {
    if {[[$inst getMaster] getName] ne "apc_bank"} continue
    set arrival [clock_feeds::arrival [$inst getName]/clk_core clk_core]
    foreach corner {slow fast} {
      dict set result [$inst getName] $corner [expr {[dict get $arrival $corner] \
        + [dict get $clock_feeds::insertion $corner] - [dict get $core $corner]}]
    }
  }
  foreach corner {slow fast} {
    dict set result clk_cfg $corner [expr {[dict get $cfg $corner] - [dict get $core $corner]}]
  }
  return $result
}

proc clock_balance::show {label offsets} {
  dict for {name corners} $offsets {
    puts [format "clock_balance: %s %s %+.1f ps at SS, %+.1f ps at FF against the clk_core mean" \
      $label $name [dict get $corners slow] [dict get $corners fast]]
  }
}

# The stages of a chain made by the clock tree stage, in order.
proc clock_balance::stages {prefix} {
  set found {}
  foreach inst [$clock_feeds::block getInsts] {
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Puts count BUFx2 stages in front of a pin, beside it, with the pin's old net
# driving the first. Returns the new instances.
proc clock_balance::insert {name iterm count} {
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {double([$box xMin]) / $clock_feeds::dbu}]
  set y [expr {double([$box yMin]) / $clock_feeds::dbu}]
  set made {}
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_feeds::buffer ${name}_$index $clock_balance::master $net [expr {$x + 0.5 * $index}] $y]
    lappend made [$clock_feeds::block findInst ${name}_$index]
  }
  if {$count} {
    $iterm disconnect
    $iterm connect $net
  }
  return $made
}

# Takes a chain out again and puts the pin back on its old net.
proc clock_balance::take_out {iterm made} {
  if {![llength $made]} return
  set first [[lindex $made 0] findITerm A]
  set old [$first getNet]
  $iterm disconnect
  $iterm connect $old
  foreach inst $made {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

# Arrival at a pin, at SS and FF, in ps.
proc clock_balance::at {iterm clock} {
  clock_feeds::arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock
}

# Tries 0 to longest stages in front of a pin and keeps the count whose
# shift, measured at the pin, scores least by the given command prefix
# (called with the shift at SS and at FF).
proc clock_balance::fit {name iterm clock score} {
  variable longest
  set base [at $iterm $clock]
  set best 0
  set best_score [{*}$score 0.0 0.0]
  for {set count 1} {$count <= $longest} {incr count} {
    set made [insert $name $iterm $count]
    set now [at $iterm $clock]
    set slow [expr {[dict get $now slow] - [dict get $base slow]}]
    set fast [expr {[dict get $now fast] - [dict get $base fast]}]
    set value [{*}$score $slow $fast]
    puts [format "clock_balance: %s with %d stages shifts %.1f ps at SS and %.1f ps at FF (score %.1f)" \
      $name $count $slow $fast $value]
    take_out $iterm $made
    if {$value < $best_score} {
      set best $count
      set best_score $value
    }
  }
  insert $name $iterm $best
  puts "clock_balance: $name keeps $best stages"
  return $best
}

# The worst distance from the mean over the banks, with the register tree
# shifted later by slow and fast.
proc clock_balance::core_score {offsets slow fast} {
  set worst 0.0
  dict for {name corners} $offsets {
    if {$name eq "clk_cfg"} continue
    set worst [expr {max($worst, abs([dict get $corners slow] - $slow), abs([dict get $corners fast] - $fast))}]
  }
  return $worst
}

proc clock_balance::own_score {slow_off fast_off slow fast} {
  return [expr {max(abs($slow_off + $slow), abs($fast_off + $fast))}]
}

proc level_clock_balance {} {
  set clock_feeds::insertion [dict create \
    slow [clock_feeds::bank_insertion $::env(TOP_BANK_SLOW_LIB)] \
    fast [clock_feeds::bank_insertion $::env(TOP_BANK_FAST_LIB)]]
  set before [clock_balance::offsets]
  clock_balance::show before $before
  set added 0

  # The register trees. Their chains go in front of the second stage of
  # each delay chain.
  set core_stages [clock_balance::stages clock_delay_core]
  set cfg_stages [clock_balance::stages clock_delay_cfg]
  if {[llength $core_stages] < 2 || [llength $cfg_stages] < 2} {
    error "clock_balance: the delay chains of the register trees have [llength $core_stages] and [llength $cfg_stages] stages, at least two each are needed"
  }
  set core_pin [[lindex $core_stages 1] findITerm A]
  incr added [clock_balance::fit clock_balance_core $core_pin clk_core [list clock_balance::core_score $before]]
  set now [clock_balance::offsets]
  set cfg_pin [[lindex $cfg_stages 1] findITerm A]
  incr added [clock_balance::fit clock_balance_cfg $cfg_pin clk_cfg \
    [list clock_balance::own_score [dict get $now clk_cfg slow] [dict get $now clk_cfg fast]]]

  # Banks still early.
  set now [clock_balance::offsets]
  dict for {name corners} $now {
    if {$name eq "clk_cfg"} continue
    if {max([dict get $corners slow], [dict get $corners fast]) >= -$clock_balance::tolerance} continue
    set pin [[$clock_feeds::block findInst $name] findITerm clk_core]
    incr added [clock_balance::fit clock_balance_$name $pin clk_core \
      [list clock_balance::own_score [dict get $corners slow] [dict get $corners fast]]]
  }

  set after [clock_balance::offsets]
  clock_balance::show after $after
  puts "clock_balance: $added stages added"
  return $added
}
