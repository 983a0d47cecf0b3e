# Usage: openroad -exit -no_init -threads 4 eco/apc_bank/change.tcl, from the
# repository's root, with BANK_DIR=build/eco/apc_bank, BANK_VARS naming the
# patched synthesis' vars.tcl and BANK_SDC=constraints/apc_bank_func.sdc.
# BANK_DIR holds base_6_final.odb, a copy of the base's routed database.
set input_db base_6_final.odb
set clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST TRACE
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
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
    error "[$inst getName]/$pin is open"
  }
  return $net
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "[$inst getName] is $master, expected $pattern"
  }
}

proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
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
  expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}
}

# BASE TERMS
# The two new-value selects are AND gates of the side and the base's accept
# term, which is an AND-OR of the new-order clear term and the change term.
set select_new_buy [[driver [$block findNet u_check.select_new_buy]] getInst]
set select_new_sell [[driver [$block findNet u_check.select_new_sell]] getInst]
set select_old_buy [[driver [$block findNet u_check.select_old_buy]] getInst]
set select_old_sell [[driver [$block findNet u_check.select_old_sell]] getInst]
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
  error "the new-value selects share no accept term"
}
set accept_gate [[driver $accept_net] getInst]
expect_master $accept_gate AO32*
set change_net [pin_net $accept_gate B1]
set change_clear_net [pin_net $accept_gate B2]

# Base change term: open quantity covers the event and the fill keeps the
# position in range, an AOI21 of (fill, position overflow) and the borrow.
set change_clear_gate [[driver $change_clear_net] getInst]
expect_master $change_clear_gate AOI21*
set fill_net [pin_net $change_clear_gate A1]
set overflow_net [pin_net $change_clear_gate A2]
set borrow_net [source_net [pin_net $change_clear_gate B]]

# The B change term drops the borrow: NAND of the fill and the position
# overflow, which the base already has for reason bit 0.
set unblocked_net {}
foreach iterm [readers $fill_net] {
  set inst [$iterm getInst]
  if {[string match {NAND2*} [[$inst getMaster] getName]]} {
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    if {[source_net [pin_net $inst $other]] eq $overflow_net} {
      set unblocked_net [[$inst findITerm Y] getNet]
    }
  }
}
if {$unblocked_net eq {}} {
  error "no NAND of the fill and the position overflow"
}
puts "eco: accept term [$accept_net getName] ([$accept_gate getName]), change [$change_net getName],\
  change clear [$change_clear_net getName], fill [$fill_net getName], position overflow [$overflow_net getName],\
  borrow [$borrow_net getName], fill without overflow [$unblocked_net getName]"

# BORROW READERS
# Every buffered copy of the borrow, the borrow itself excluded, which the
# change leaves alone.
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
    if {[is_buffer $inst]} {
      continue
    }
    set sources {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend sources [source_net [$other getNet]]
      }
    }
    if {[string match {OR4*} [[$inst getMaster] getName]] || [string match {NOR3*} [[$inst getMaster] getName]]} {
      if {$fill_inverse in $sources && $overflow_net in $sources} {
        lappend tied_pins $iterm
      }
    }
  }
}

if {[llength $tied_pins] != 4} {
  error "expected 4 borrow pins to tie low, found [llength $tied_pins]: [lmap p $tied_pins {pin_name $p}]"
}

# Reason bit 0 is an OAI21 of (borrow, fill without overflow) and the order
# term, which gives position overflow (5) only above the open quantity. In B
# the borrow pin takes the new-order flag instead. Tied low, it would also
# clear the bit of a new order with the fill flag set, a state that the
# equivalence proof counts although the opcode decode never makes it.
set new_order_net [pin_net $accept_gate A1]
set reason0_gate [[driver [pin_net [$block findInst {result_reason\[0\]$_DFF_P_}] D]] getInst]
expect_master $reason0_gate OAI21*
if {[source_net [pin_net $reason0_gate A1]] ne $borrow_net || [pin_net $reason0_gate A2] ne $unblocked_net} {
  error "reason bit 0 is not the OAI21 of the borrow and the fill without overflow"
}
set reason0_pin [$reason0_gate findITerm A1]

# SPARES
# A spare is free while every input is on its group's tie net and its
# output is open.
proc free_spares {master_pattern} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName]] || ![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    regexp {^(spare_\d+)_} [$inst getName] -> group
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
    error "no free spare $master_pattern"
  }
  return [lindex $best 0]
}

set used_spares {}
proc record_spare {spare cells} {
  regexp {^(spare_\d+)_} [$spare getName] -> group
  set distances [lmap cell $cells {format "%s %.1f" [$cell getName] [distance_um $spare $cell]}]
  puts "eco: spare [$spare getName] [[$spare getMaster] getName] group $group, um to [join $distances {, }]"
  lappend ::used_spares [list $spare $group $cells]
}

# B accept term: the base's accept term or a change that keeps the position
# in range (OR2 of the accept term and an AND2 of the change and the fill
# without overflow). Every reader of the base's accept term but the two
# new-value selects takes it, so that a clamp leaves both selects low.
set accept_readers {}
foreach iterm [readers $accept_net] {
  if {[$iterm getInst] ni [list $select_new_buy $select_new_sell]} {
    lappend accept_readers $iterm
  }
}
set accept_spare [nearest_spare OR2x2* [concat [list $accept_gate] [lmap p $accept_readers {$p getInst}]]]
set change_spare [nearest_spare AND2x2* [list [[driver $change_net] getInst] [[driver $unblocked_net] getInst] $accept_spare]]
record_spare $accept_spare [concat [list $accept_gate $change_spare] [lmap p $accept_readers {$p getInst}]]
record_spare $change_spare [list [[driver $change_net] getInst] [[driver $unblocked_net] getInst] $accept_spare]

# Reason bit 2 reads the base change term through a buffer; in B it reads the
# fill without overflow, so that only a fill out of range sets it.
set reason2_readers {}
foreach iterm [readers $change_clear_net] {
  if {[$iterm getInst] ne $accept_gate} {
    lappend reason2_readers $iterm
  }
}

# RECONNECT
# The tie nets and the used spares are dont_touch, which is lifted for the
# change and set again after it.
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  touch $old
  touch $net
  set old_dont_touch [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  set net_dont_touch [$net isDoNotTouch]
  set inst_dont_touch [[$iterm getInst] isDoNotTouch]
  if {$old_dont_touch} { $old setDoNotTouch 0 }
  if {$net_dont_touch} { $net setDoNotTouch 0 }
  if {$inst_dont_touch} { [$iterm getInst] setDoNotTouch 0 }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {$old_dont_touch} { $old setDoNotTouch 1 }
  if {$net_dont_touch} { $net setDoNotTouch 1 }
  if {$inst_dont_touch} { [$iterm getInst] setDoNotTouch 1 }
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

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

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

# COUNT
set gates 0
set flops 0
foreach entry $used_spares {
  if {[[[lindex $entry 0] getMaster] isSequential]} {
    incr flops
  } else {
    incr gates
  }
}
puts "ECO GATES $gates"
puts "ECO FLOPS $flops"

# WIRES
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires destroyed on [llength $touched_nets] nets: [lmap net $touched_nets {$net getName}]"

# ROUTING
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco.rpt

# Detailed routing waits for 20 GB of free memory, because other long runs
# share the machine.
proc available_gb {} {
  set meminfo [open /proc/meminfo]
  set text [read $meminfo]
  close $meminfo
  regexp -line {^MemAvailable:\s+(\d+) kB} $text -> kilobytes
  expr {$kilobytes / 1048576.0}
}
while {[available_gb] < 20.0} {
  puts [format "eco: %.1f GB available, waiting for 20" [available_gb]]
  after 180000
}
puts [format "eco: %.1f GB available, detailed routing" [available_gb]]
detailed_route -droute_end_iter 64 -output_drc $stage_dir/reports/route_drc_eco.rpt -verbose 1

set violations 0
if {[file exists $stage_dir/reports/route_drc_eco.rpt]} {
  set report [open $stage_dir/reports/route_drc_eco.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "route: $violations violations left by the detailed router"
if {$violations} {
  write_db $stage_dir/6_final_failed.odb
  error "detailed route left $violations violations"
}

# Every touched net carries a wire again.
foreach net $touched_nets {
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    error "net [$net getName] has no wire after routing"
  }
}

# DATABASE, NETLIST AND GDS
# The stream follows the base's final stage (flow/finish.tcl).
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v

set layout_tech $stage_dir/klayout.lyt
exec python3 $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $layout_tech \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $stage_dir
exec klayout -zz -rd design_name=$design -rd in_def=$stage_dir/6_final.def \
  -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd layer_map= \
  -rd out_file=$stage_dir/6_final.gds -rd tech_file=$layout_tech \
  -rm $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/6_final.spef
