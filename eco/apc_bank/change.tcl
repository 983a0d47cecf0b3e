set stage_dir $::env(BANK_DIR)
read_db $stage_dir/base_6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $stage_dir/reports

# NETLIST TRACE
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc readers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "eco: [$inst getName] is [master_of $inst], expected $pattern"
  }
}

proc is_buffer {inst} {
  string match {BUF*} [master_of $inst]
}

# The net behind any chain of buffers
proc source_net {net} {
  while 1 {
    set inst [[driver $net] getInst]
    if {![is_buffer $inst]} {
      return $net
    }
    set net [pin_net $inst A]
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance_um {first second} {
  lassign [center $first] x0 y0
  lassign [center $second] x1 y1
  expr {hypot($x1 - $x0, $y1 - $y0) / $::dbu}
}

# BASE TERMS
# The two new-value selects are AND gates of the side and the base's accept
# term, which is an AND-OR of the new-order clear term and the change term.
foreach select {select_new_buy select_new_sell select_old_buy select_old_sell} {
  set net [$block findNet u_check.$select]
  if {$net eq "NULL"} {
    error "eco: no net u_check.$select"
  }
  set $select [[driver $net] getInst]
}
expect_master $select_new_buy AND2*
expect_master $select_new_sell AND2*
expect_master $select_old_buy NAND2*
expect_master $select_old_sell NAND2*
set accept_net {}
foreach pin {A B} {
  set net [pin_net $select_new_buy $pin]
  if {$net in [list [pin_net $select_new_sell A] [pin_net $select_new_sell B]]} {
    set accept_net $net
  }
}
if {$accept_net eq {}} {
  error "eco: the new-value selects share no accept term"
}
set accept_gate [[driver $accept_net] getInst]
expect_master $accept_gate AO32*
set change_net [pin_net $accept_gate B1]
set change_clear_net [pin_net $accept_gate B2]
set new_order_net [pin_net $accept_gate A1]

# Base change term: open quantity covers the event and the fill keeps the
# position in range, an AOI21 of (fill, position overflow) and the borrow.
set change_clear_gate [[driver $change_clear_net] getInst]
expect_master $change_clear_gate AOI21*
set fill_net [pin_net $change_clear_gate A1]
set overflow_net [pin_net $change_clear_gate A2]
set borrow_net [source_net [pin_net $change_clear_gate B]]

# The B change term drops the borrow: the NAND of the fill and the position
# overflow, which the base already has for reason bit 0.
set unblocked_net {}
foreach iterm [readers $fill_net] {
  set inst [$iterm getInst]
  if {[string match {NAND2*} [master_of $inst]]} {
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    if {[source_net [pin_net $inst $other]] eq $overflow_net} {
      set unblocked_net [[$inst findITerm Y] getNet]
    }
  }
}
if {$unblocked_net eq {}} {
  error "eco: no NAND of the fill and the position overflow"
}
puts "eco: accept term [$accept_net getName] ([$accept_gate getName]), change [$change_net getName],\
  change clear [$change_clear_net getName], fill [$fill_net getName], position overflow [$overflow_net getName],\
  borrow [$borrow_net getName], fill without overflow [$unblocked_net getName]"

# BORROW READERS
# Every buffered copy of the borrow. The borrow itself keeps its loads.
set borrow_copies {}
set pending [list $borrow_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [readers $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set copy [[$inst findITerm Y] getNet]
      lappend borrow_copies $copy
      lappend pending $copy
    }
  }
}

# The position is booked through gates that read the inverted fill, the
# borrow and the position overflow, so that a fill under the open quantity
# or out of range books nothing. In B only the overflow holds it back, so the
# borrow pin of each of them is tied low.
set fill_inverse [source_net [pin_net [[driver $fill_net] getInst] A]]
set tied_pins {}
foreach net $borrow_copies {
  foreach iterm [readers $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] || ![string match {OR4*} [master_of $inst]] && ![string match {NOR3*} [master_of $inst]]} {
      continue
    }
    set sources {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend sources [source_net [$other getNet]]
      }
    }
    if {$fill_inverse in $sources && $overflow_net in $sources} {
      lappend tied_pins $iterm
    }
  }
}
if {[llength $tied_pins] != 4} {
  error "eco: expected 4 borrow pins to tie low, found [llength $tied_pins]: [lmap pin $tied_pins {pin_name $pin}]"
}

# Reason bit 0 is an OAI21 of (borrow, fill without overflow) and the order
# term, which gives position overflow (5) only above the open quantity. In B
# the borrow pin takes the new-order flag. Tied low, it would also clear the
# bit of a new order with the fill flag set, a state that the equivalence
# proof counts although the opcode decode never makes it. The post-route
# repair may have buffered the gate's output on its way to the register.
set reason0_gate [[driver [source_net [pin_net [$block findInst {result_reason\[0\]$_DFF_P_}] D]]] getInst]
expect_master $reason0_gate OAI21*
if {[source_net [pin_net $reason0_gate A1]] ne $borrow_net || [pin_net $reason0_gate A2] ne $unblocked_net} {
  error "eco: reason bit 0 is not the OAI21 of the borrow and the fill without overflow"
}
set reason0_pin [$reason0_gate findITerm A1]

# Reason bit 2 reads the base change term through a buffer. In B it reads the
# fill without overflow, so that only a fill out of range sets it.
set reason2_readers {}
foreach iterm [readers $change_clear_net] {
  if {[$iterm getInst] ne $accept_gate} {
    lappend reason2_readers $iterm
  }
}

# Every reader of the base's accept term except the two new-value selects
# takes the B accept term, so that a clamp leaves both selects low.
set accept_readers {}
foreach iterm [readers $accept_net] {
  if {[$iterm getInst] ni [list $select_new_buy $select_new_sell]} {
    lappend accept_readers $iterm
  }
}

# SPARES
# A spare is free while every input is on its group's tie net and its output
# is open. The one chosen has the least total distance to the cells it joins.
proc free_spares {master_pattern} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group] || [string match *_tie [$inst getName]] ||
        ![string match $master_pattern [master_of $inst]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      } elseif {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${group}_low")} {
        set free 0
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  return $spares
}

proc nearest_spare {master_pattern cells} {
  set best {}
  foreach spare [free_spares $master_pattern] {
    set total 0.0
    foreach cell $cells {
      set total [expr {$total + [distance_um $spare $cell]}]
    }
    if {$best eq {} || $total < [lindex $best 1]} {
      set best [list $spare $total]
    }
  }
  if {$best eq {}} {
    error "eco: no free spare $master_pattern"
  }
  return [lindex $best 0]
}

# B accept term: the base's accept term or a change that keeps the position in
# range, an OR2 of the accept term and an AND2 of the change and the fill
# without overflow.
set accept_spare [nearest_spare OR2x2* [concat [list $accept_gate] [lmap pin $accept_readers {$pin getInst}]]]
set change_spare [nearest_spare AND2x2* [list [[driver $change_net] getInst] [[driver $unblocked_net] getInst] \
  $accept_spare]]
set roles [dict create [$accept_spare getName] "B accept term" [$change_spare getName] "change within range"]

# RECONNECT
# The tie nets and the spares are dont_touch, which is lifted for each
# connection and set again after it.
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  touch $old
  touch $net
  set keep [list [expr {$old ne "NULL" && [$old isDoNotTouch]}] [$net isDoNotTouch] [$inst isDoNotTouch]]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {$old ne "NULL"} {
    $old setDoNotTouch [lindex $keep 0]
  }
  $net setDoNotTouch [lindex $keep 1]
  $inst setDoNotTouch [lindex $keep 2]
  puts "eco: [pin_name $iterm] [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

proc nearest_tie {iterm} {
  set best {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(spare_\d+)_tie$} [$inst getName] -> group]} {
      set distance [distance_um $inst [$iterm getInst]]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list [$::block findNet ${group}_low] $distance]
      }
    }
  }
  return [lindex $best 0]
}

set change_accepted [odb::dbNet_create $block eco_change_accepted]
set accepted [odb::dbNet_create $block eco_accepted]
reconnect [$change_spare findITerm A] $change_net
reconnect [$change_spare findITerm B] $unblocked_net
reconnect [$change_spare findITerm Y] $change_accepted
reconnect [$accept_spare findITerm A] $accept_net
reconnect [$accept_spare findITerm B] $change_accepted
reconnect [$accept_spare findITerm Y] $accepted
foreach iterm $accept_readers {
  reconnect $iterm $accepted
}
foreach iterm $reason2_readers {
  reconnect $iterm $unblocked_net
}
foreach iterm $tied_pins {
  reconnect $iterm [nearest_tie $iterm]
}
reconnect $reason0_pin $new_order_net

# SPARES USED
# Each spare with its group and, for each pin, the distance to the nearest
# other cell on that pin's net (um, centre to centre).
set report [open $stage_dir/reports/spares_used.rpt w]
foreach spare [list $change_spare $accept_spare] {
  regexp {^(spare_\d+)_} [$spare getName] -> group
  set distances {}
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set nearest {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $spare} {
        set distance [distance_um $spare [$other getInst]]
        if {$nearest eq {} || $distance < [lindex $nearest 1]} {
          set nearest [list [[$other getInst] getName] $distance]
        }
      }
    }
    lappend distances [format "%s %s %.1f" [[$iterm getMTerm] getName] [lindex $nearest 0] [lindex $nearest 1]]
  }
  set line [format "ECO SPARE %-18s %-20s %-9s %-20s %s" [$spare getName] [master_of $spare] $group \
    [dict get $roles [$spare getName]] [join $distances {, }]]
  puts $line
  puts $report $line
}
close $report

# WIRES
# Every net whose pins changed loses its wiring, which would otherwise join
# pins that now sit on other nets. The detailed route puts them back.
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $stage_dir/changed_nets.txt w]
foreach net $touched_nets {
  puts $file [$net getName]
}
close $file
puts "eco: [llength $touched_nets] nets changed: [lmap net $touched_nets {$net getName}]"

write_db $stage_dir/5_eco_connected.odb
