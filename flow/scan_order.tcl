# SCAN ORDER ON THE CLOCK TREE
# Sourced by the clock tree stage of both levels once the register tree is
# built, before timing repair. The chains were stitched after global
# placement in a serpentine over the core, so consecutive flops sat on
# different clock leaves, and each such shift path needed hold buffers
# against the skew between the leaves. Here each chain keeps its flops, spare
# flops included, its scan input and its scan output, and only its order
# changes: the flops of one clock net follow each other, in their serpentine
# order, and the nets follow each other in the order of their flops' mean
# place in the serpentine, so that the chain stays as local as it was. Shift
# paths between two clock nets remain only where one net's flops end and the
# next net's begin. A flop that is a synchronizer's first stage (its D on a
# reset net in the list scan_order_reset_nets) is never the last of a chain.
# Every flop is an SDFH with only QN, so each chain keeps its length and its
# inversion.

namespace eval scan_order {}

# The scan input that a net reaches through buffers only (repair strings
# buffers onto a flop's output), and the buffers passed on the way.
proc scan_order::next_input {net chain} {
  set found {}
  set passed {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master] && $depth < 12} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend passed $inst
          lappend nets [list $output [expr {$depth + 1}]]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan_order: chain $chain forks after [$net getName]"
  }
  return [list [lindex $found 0] $passed]
}

# The chain from a scan_in port: {first_net flops buffers}, where first_net
# is the net on the first flop's scan input and buffers are those between
# the flops.
proc scan_order::trace {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_order: scan_in\[$chain\] is not connected"
  }
  set net [$bterm getNet]
  set flops {}
  set buffers {}
  set seen {}
  set first_net ""
  while 1 {
    lassign [next_input $net $chain] input passed
    if {$input eq ""} {
      break
    }
    if {$first_net eq ""} {
      set first_net [$input getNet]
    } else {
      lappend buffers {*}$passed
    }
    set next [$input getInst]
    if {[dict exists $seen [$next getName]]} {
      error "scan_order: chain $chain loops at [$next getName]"
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_order: [$next getName] has no QN net"
    }
  }
  if {[llength $flops] == 0} {
    error "scan_order: chain $chain has no flops"
  }
  return [list $first_net $flops $buffers]
}

# Reaches scan_out[chain] from a net through buffers, which repair may have
# strung into a chain of several: the iterm or bterm on the net that leads
# there.
proc scan_order::leads_out {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth >= 12} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [leads_out $output $port [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

proc scan_order::tail {block chain net} {
  set port "scan_out\[$chain\]"
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [leads_out $output $port 1]} {
      # The buffers moved with the chain's end must serve the port alone.
      while 1 {
        set loads [concat [$output getBTerms] [lmap load [$output getITerms] {
          expr {[$load isInputSignal] ? $load : [continue]}}]]
        if {[llength $loads] != 1} {
          return [list port [$block findBTerm $port]]
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} break
        set output [[[$load getInst] findITerm Y] getNet]
      }
      return [list iterm $iterm]
    }
  }
  error "scan_order: the last flop of chain $chain does not reach $port"
}

proc scan_order::distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc scan_order::distance_to_term {inst term} {
  lassign [$inst getLocation] x y
  set box [$term getBBox]
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

proc scan_order::reorder {block chain reset_nets} {
  lassign [trace $block $chain] first_net flops buffers
  set head_term [$block findBTerm "scan_in\[$chain\]"]
  set last_net [[[lindex $flops end] findITerm QN] getNet]
  lassign [tail $block $chain $last_net] tail_type tail_term

  # Groups by clock net, in the order of their mean place in the chain.
  set groups {}
  set index 0
  foreach flop $flops {
    set clock [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $clock [list $index $flop]
    incr index
  }
  set ranked {}
  dict for {clock members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $clock]
  }
  # The net of the chain's first flop goes first and that of its last flop
  # last, so that the chain still starts and ends beside its ports; a long
  # scan input wire took 260 ps through a delay cell in clean-12. The first
  # net's flops run from the end nearer the scan input, each other net's
  # forward or backward, whichever starts nearer the last flop of the net
  # before, so that no long scan wire loads a flop.
  set first_clock [[[[lindex $flops 0] findITerm CLK] getNet] getName]
  set last_clock [[[[lindex $flops end] findITerm CLK] getNet] getName]
  set clocks [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
  set clocks [linsert [lsearch -all -inline -not -exact $clocks $first_clock] 0 $first_clock]
  if {$last_clock ne $first_clock} {
    set clocks [lsearch -all -inline -not -exact $clocks $last_clock]
    lappend clocks $last_clock
  }
  set order {}
  foreach clock $clocks {
    set members [lmap member [dict get $groups $clock] {lindex $member 1}]
    if {![llength $order]} {
      set reverse [expr {[distance_to_term [lindex $members end] $head_term] < [distance_to_term [lindex $members 0] $head_term]}]
    } elseif {$clock eq $last_clock} {
      set near [lindex $flops end]
      set reverse [expr {[distance $near [lindex $members 0]] < [distance $near [lindex $members end]]}]
    } else {
      set near [lindex $order end]
      set reverse [expr {[distance $near [lindex $members end]] < [distance $near [lindex $members 0]]}]
    }
    if {$reverse} {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
  if {[[[lindex $order end] findITerm D] getNet] in $reset_nets} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # Before: shift paths between two clock nets.
  set before 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
      incr before
    }
  }

  # RECONNECT
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set tail_net [$tail_term getNet]
  $tail_term disconnect
  set net $first_net
  if {$first_net eq [$head_term getNet]} {
    # The scan input gets a buffer of its own at the port when the chain's
    # first flop hangs on the port's net, as the stitch leaves it. Otherwise
    # the wire inside the block is driven from outside it, and the hold cell
    # that the repair puts on it sees the slew of the driver outside: in
    # clean-13, a scan input reached its delay cell at 180.6 ps of slew
    # through 32 um of the bank's wire, which took the cell from 161 ps in
    # the bank's own timing to 279 ps in flat timing (-14.0 ps), while the
    # block's timing view, whose arcs do not depend on the input slew,
    # showed +75.4 ps at the top.
    set name [regsub -all {[][]} [$head_term getName] _]reorder
    set net [odb::dbNet_create $block ${name}_net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $first_net
    [$buffer findITerm Y] connect $net
    set box [$head_term getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  if {$tail_type in {port bterm}} {
    # Repair hung other loads on the buffers between the old last flop and
    # the port, or the port hung on the last flop's own net beside its
    # functional loads (clean-17's scan_out[0], which the sign-off's port
    # buffer check failed), so the port gets a buffer of its own from the new
    # last flop.
    # The old net keeps its loads but gives the port's name up, or the
    # written netlist would join the two nets under that name.
    set name [regsub -all {[][]} [$tail_term getName] _]reorder
    if {$tail_net ne "NULL" && [$tail_net getName] eq [$tail_term getName]} {
      $tail_net rename ${name}_shared
    }
    set port_net [odb::dbNet_create $block [$tail_term getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    $tail_term connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$tail_term getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  } else {
    $tail_term connect $net
  }

  # Buffers between flops that now drive nothing go.
  set removed 0
  foreach inst [lreverse $buffers] {
    set output [[$inst findITerm Y] getNet]
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }

  set after 0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
      incr after
    }
  }
  puts [format "scan_order: chain %d, %d flops on %d clock nets, %d shift paths between clock nets before and %d after, %d buffers removed" \
    $chain [llength $order] [dict size $groups] $before $after $removed]
  return [list $before $after]
}

proc scan_order::run {block chains reset_nets} {
  set before 0
  set after 0
  foreach chain $chains {
    lassign [reorder $block $chain $reset_nets] b a
    incr before $b
    incr after $a
  }
  puts "scan_order: $before shift paths between clock nets before, $after after"
}
