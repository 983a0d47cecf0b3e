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
  variable master BUFx2_ASAP7_75t_L
  variable most_inserted 6
  variable most_swapped 8
}

# Offsets of each bank (pin arrival plus insertion) from the clk_core mean:
# {bank {slow ps fast ps}}, and the clk_cfg mean's offset as "clk_cfg".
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

# Takes inserted stages out again and puts the pin back on its old net.
proc clock_balance::take_out {iterm made} {
  if {![llength $made]} return
  set old [[[lindex $made 0] findITerm A] getNet]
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

# Swaps the last count stages of a chain one threshold voltage slower (SL to
# L, L to R) and gives the others their masters back.
proc clock_balance::swap {stages count} {
  variable original
  set index 0
  foreach inst [lreverse $stages] {
    set name [$inst getName]
    if {![info exists original($name)]} {
      set original($name) [[$inst getMaster] getName]
    }
    set wanted $original($name)
    if {$index < $count} {
      set wanted [string map {_SL _L _L _R} $wanted]
    }
    if {$wanted ne [[$inst getMaster] getName]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$wanted] 0]
    }
    incr index
  }
}

proc clock_balance::at {pin clock} {
  clock_feeds::arrival $pin $clock
}

proc clock_balance::shift {base now} {
  list [expr {[dict get $now slow] - [dict get $base slow]}] [expr {[dict get $now fast] - [dict get $base fast]}]
}

# The shifts at a pin of 0 to most_inserted stages inserted in front of
# insert_pin, and of 0 to most_swapped stages of the chain swapped to RVT:
# {inserted {count {slow fast}} swapped {count {slow fast}}}.
proc clock_balance::measure {name insert_pin stages pin clock} {
  variable most_inserted
  variable most_swapped
  set base [at $pin $clock]
  set result [dict create inserted [dict create 0 {0.0 0.0}] swapped [dict create 0 {0.0 0.0}]]
  for {set count 1} {$count <= $most_inserted} {incr count} {
    set made [insert $name $insert_pin $count]
    dict set result inserted $count [shift $base [at $pin $clock]]
    take_out $insert_pin $made
  }
  for {set count 1} {$count <= min($most_swapped, [llength $stages])} {incr count} {
    swap $stages $count
    dict set result swapped $count [shift $base [at $pin $clock]]
  }
  swap $stages 0
  return $result
}

# The best counts for one feed whose offset before is off {slow fast}, with
# the shift of the feed added (sign 1) to the offset: {cost inserted swapped}.
proc clock_balance::best {off knobs} {
  set best {}
  dict for {inserted first} [dict get $knobs inserted] {
    dict for {swapped second} [dict get $knobs swapped] {
      set slow [expr {[lindex $off 0] + [lindex $first 0] + [lindex $second 0]}]
      set fast [expr {[lindex $off 1] + [lindex $first 1] + [lindex $second 1]}]
      set cost [expr {max(abs($slow), abs($fast)) + 0.01 * (3 * $inserted + $swapped)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $inserted $swapped]
      }
    }
  }
  return $best
}

proc clock_balance::apply {name insert_pin stages inserted swapped} {
  insert $name $insert_pin $inserted
  swap $stages $swapped
  puts "clock_balance: $name $inserted stages inserted, $swapped stages of its chain one threshold voltage slower"
  return [expr {$inserted + $swapped}]
}

proc level_clock_balance {} {
  set clock_feeds::insertion [dict create \
    slow [clock_feeds::bank_insertion $::env(TOP_BANK_SLOW_LIB)] \
    fast [clock_feeds::bank_insertion $::env(TOP_BANK_FAST_LIB)]]
  set before [clock_balance::offsets]
  clock_balance::show before $before

  # KNOBS
  set core_stages [clock_balance::stages clock_delay_core]
  set cfg_stages [clock_balance::stages clock_delay_cfg]
  if {[llength $core_stages] < 2 || [llength $cfg_stages] < 2} {
    error "clock_balance: the delay chains of the register trees have [llength $core_stages] and [llength $cfg_stages] stages, at least two each are needed"
  }
  set core_pin [[lindex $core_stages 1] findITerm A]
  set knobs [dict create]
  dict set knobs core [clock_balance::measure clock_balance_core $core_pin [lrange $core_stages 1 end] \
    [[lindex $core_stages end] getName]/Y clk_core]
  set cfg_pin [[lindex $cfg_stages 1] findITerm A]
  dict set knobs clk_cfg [clock_balance::measure clock_balance_cfg $cfg_pin [lrange $cfg_stages 1 end] \
    [[lindex $cfg_stages end] getName]/Y clk_cfg]
  set banks [lsearch -all -inline -not [dict keys $before] clk_cfg]
  foreach bank $banks {
    set pin [[$clock_feeds::block findInst $bank] findITerm clk_core]
    dict set knobs $bank [clock_balance::measure clock_balance_$bank $pin \
      [clock_balance::stages clock_feed_$bank] $bank/clk_core clk_core]
  }
  dict for {name knob} $knobs {
    foreach kind {inserted swapped} {
      set line "clock_balance: $name $kind"
      dict for {count shift} [dict get $knob $kind] {
        append line [format " %d: %.1f/%.1f" $count {*}$shift]
      }
      puts "$line ps at SS/FF"
    }
  }

  # SEARCH
  # The register tree's shift delays every register, so it counts against
  # each bank's and the clk_cfg offset.
  set chosen {}
  dict for {inserted core_first} [dict get $knobs core inserted] {
    dict for {swapped core_second} [dict get $knobs core swapped] {
      set core_slow [expr {[lindex $core_first 0] + [lindex $core_second 0]}]
      set core_fast [expr {[lindex $core_first 1] + [lindex $core_second 1]}]
      set worst 0.0
      set plan [dict create core [list $inserted $swapped]]
      foreach name [concat $banks clk_cfg] {
        set off [list [expr {[dict get $before $name slow] - $core_slow}] \
          [expr {[dict get $before $name fast] - $core_fast}]]
        lassign [clock_balance::best $off [dict get $knobs $name]] cost own_inserted own_swapped
        set worst [expr {max($worst, $cost)}]
        dict set plan $name [list $own_inserted $own_swapped]
      }
      set worst [expr {$worst + 0.01 * (3 * $inserted + $swapped)}]
      if {$chosen eq "" || $worst < [lindex $chosen 0]} {
        set chosen [list $worst $plan]
      }
    }
  }
  lassign $chosen worst plan
  puts [format "clock_balance: the best counts leave %.1f ps at worst, as estimated" $worst]

  # APPLY
  set changed 0
  lassign [dict get $plan core] inserted swapped
  incr changed [clock_balance::apply clock_balance_core $core_pin [lrange $core_stages 1 end] $inserted $swapped]
  lassign [dict get $plan clk_cfg] inserted swapped
  incr changed [clock_balance::apply clock_balance_cfg $cfg_pin [lrange $cfg_stages 1 end] $inserted $swapped]
  foreach bank $banks {
    lassign [dict get $plan $bank] inserted swapped
    set pin [[$clock_feeds::block findInst $bank] findITerm clk_core]
    incr changed [clock_balance::apply clock_balance_$bank $pin [clock_balance::stages clock_feed_$bank] \
      $inserted $swapped]
  }

  set after [clock_balance::offsets]
  clock_balance::show after $after
  puts "clock_balance: $changed cells inserted or swapped"
  return $changed
}
