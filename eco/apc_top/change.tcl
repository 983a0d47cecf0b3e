set input_db base_6_final.odb
set clock_tree_built 1
source flow/apc_top/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $stage_dir/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# NETLIST QUERIES
# Instance and net names carry escaped brackets in the database.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads of a net, followed through buffers of its tree.
proc tree_loads {net} {
  set loads {}
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [master_of $inst]]} {
      lappend loads {*}[tree_loads [output_net $inst]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Venue ports whose registers a load reaches through logic.
proc ports_reached {inst} {
  set ports [dict create]
  set seen [dict create]
  set front [list $inst]
  for {set depth 0} {$depth < 10 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      set net [output_net $cell]
      if {$net eq "NULL"} continue
      foreach iterm [signal_loads $net] {
        set load [$iterm getInst]
        if {[dict exists $seen [$load getName]]} continue
        dict set seen [$load getName] 1
        if {[regexp {^g_port\\\[(\d)\\\]} [$load getName] -> port]} {
          dict set ports $port 1
        }
        if {![is_register $load]} {
          lappend next $load
        }
      }
    }
    set front $next
  }
  return [lsort [dict keys $ports]]
}

# SPARES
# A spare is free while every input sits on its group's tie net and its output
# drives nothing.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group] && ![string match *_tie [$inst getName]]} {
    dict lappend spares [regsub {_ASAP7.*} [master_of $inst] ""] $inst
  }
}

proc is_free {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$pin in {CLK SE SI}} continue
      if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
        return 0
      }
    } elseif {[string match SDF* [master_of $inst]]} {
      continue
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set used {}
set gate_count 0
set flop_count 0
set touched [dict create]

proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}

# The nearest free spare of a type to a point (um).
proc take_spare {type point} {
  global spares used
  lassign $point x y
  set best {}
  foreach inst [dict get $spares $type] {
    if {[lsearch -exact $used $inst] >= 0 || ![is_free $inst]} continue
    lassign [center $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    error "eco: no free $type left"
  }
  set inst [lindex $best 1]
  lappend used $inst
  return $inst
}

# Connects a spare's pins: a dict of pin and net, the output included. Inputs
# leave the tie net, whose wiring is then routed again.
proc wire_spare {inst pins} {
  global block gate_count flop_count
  regexp {^(spare_\d+)_} [$inst getName] -> group
  set tie [$block findNet ${group}_low]
  $tie setDoNotTouch 0
  $inst setDoNotTouch 0
  touch $tie
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
  if {[string match SDF* [master_of $inst]]} {
    incr flop_count
  } else {
    $inst setDoNotTouch 1
    incr gate_count
  }
  $tie setDoNotTouch 1
}

# Moves a load pin onto another net.
proc move_load {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# The record of a spare: its group and, for each of its pins, the distance to
# the nearest other cell on that pin's net.
set roles [dict create]
proc role {inst text} {
  global roles
  dict set roles [$inst getName] $text
}

proc record {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> group
  lassign [center $inst] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || $pin in {CLK SE SI}} continue
    set nearest {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      lassign [center $cell] cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne {}} {
      lappend pins $pin [format %.1f $nearest]
    }
  }
  return [list $group $pins]
}

# INCREMENTAL ROUTE
# The global router records every connection change from here on.
global_route -start_incremental

# HALT REGISTER
# Control bit 1 takes the spare flop nearest the enable register, and its write
# and reset follow the enable register's own terms: the write select, the
# reset and the data bit.
set enable_flop [inst_named {u_bridge.enable$_SDFFE_PN0P_}]
set disabled [pin_net $enable_flop QN]
set enable_next [[pin_net $enable_flop D] getFirstOutput]
set enable_mux [$enable_next getInst]
if {[master_of $enable_mux] ne "OA211x2_ASAP7_75t_R"} {
  error "eco: enable register's next state is [master_of $enable_mux]"
}
set no_write [pin_net $enable_mux A2]
set core_run [pin_net $enable_mux C]
set write_bit [net_named {cf_wdata[1]}]
set select [[$no_write getFirstOutput] getInst]
if {[master_of $select] ne "OR3x1_ASAP7_75t_R"} {
  error "eco: write select is [master_of $select]"
}
set address_bit2 [pin_net $select A]
set not_execute_low [pin_net $select C]

# next = reset & (write ? data : halt), as AOI21(~halt, ~write, OAI21(data, ~write, reset)).
set halt_flop [take_spare SDFHx1 [center $enable_flop]]
set halt_low [pin_net $halt_flop QN]
set halt_write [take_spare OAI21x1 [center $halt_flop]]
set halt_next [take_spare AOI21x1 [center $halt_flop]]
set write_net [new_net eco_halt_write_low]
set next_net [new_net eco_halt_next]
wire_spare $halt_write [dict create A1 $write_bit A2 $no_write B $core_run Y $write_net]
wire_spare $halt_next [dict create A1 $halt_low A2 $no_write B $write_net Y $next_net]
wire_spare $halt_flop [dict create D $next_net]

# READ-BACK
# Bit 1 of the read data is the halt bit on a read of the control register.
set read_flop [inst_named {u_bridge.core_read_data[1]$_SDFF_PN0_}]
set read_old [pin_net $read_flop D]
set read_term [take_spare NOR3x1 [center $read_flop]]
set read_or [take_spare OR2x2 [center $read_flop]]
set term_net [new_net eco_halt_read]
set read_net [new_net eco_read_data_1]
wire_spare $read_term [dict create A $halt_low B $not_execute_low C $address_bit2 Y $term_net]
wire_spare $read_or [dict create A $read_old B $term_net Y $read_net]
move_load [$read_flop findITerm D] $read_net

# HALT NET
# One BUFx4 beside the flop drives the inverted halt bit down the west strip.
set halt_buffer [take_spare BUFx4 [center $halt_flop]]
set halt_net [new_net eco_halt_low]
wire_spare $halt_buffer [dict create A $halt_low Y $halt_net]

# PORT LOADS OF THE ENABLE BIT
# The enable register's inverted output reaches every port through a buffer
# tree, and through an inverter into a second tree of the true value. Each
# port load is sorted by the port whose registers it reaches.
set port_disabled [dict create]
set port_enabled [dict create]
set enable_tree {}
foreach iterm [tree_loads $disabled] {
  set inst [$iterm getInst]
  if {[string match INV* [master_of $inst]] && $enable_tree eq {}} {
    set enable_tree [output_net $inst]
    continue
  }
  if {[is_register $inst] && [[$iterm getMTerm] getName] ne "D"} continue
  if {[regexp {^g_port\\\[(\d)\\\]} [$inst getName] -> port] && [is_register $inst]} {
    dict lappend port_disabled $port $iterm
    continue
  }
  set ports [ports_reached $inst]
  if {[llength $ports] == 1} {
    dict lappend port_disabled [lindex $ports 0] $iterm
  } elseif {[llength $ports] > 1} {
    error "eco: [$inst getName] reaches ports $ports"
  }
}
foreach iterm [tree_loads $enable_tree] {
  set ports [ports_reached [$iterm getInst]]
  if {[llength $ports] != 1} {
    error "eco: [[$iterm getInst] getName] reaches ports {$ports}"
  }
  dict lappend port_enabled [lindex $ports 0] $iterm
}

# PORT LOGIC
# halted = halt & new order; the port then sees a disabled event, and reason
# bit 0 is set on top of the disabled code. The halt net carries ~halt.
# Where both opcode bits have a true net (an inverter on the register's QN),
# one NOR3 gives halted, and OR2 gates add it to the inverted enable and to
# reason bit 0. Otherwise a NAND2 of the QN outputs gives "not a new order"
# (other). If reason bit 0 then leaves an inverter, OAI21 gates give the
# inverted enable (~((~halt | other) & enable)) and reason bit 0
# (~((~halt | other) & ~bit0)) without halted itself.
for {set port 0} {$port < 8} {incr port} {
  set prefix "g_port\[$port\].u_port"
  set reason0 [inst_named "$prefix.reject_reason\[0\]\$_DFF_P_"]
  set loads [dict get $port_disabled $port]
  set tree_net [[lindex $loads 0] getNet]
  set load_cells [lmap iterm $loads {$iterm getInst}]
  set enabled_loads {}
  if {[dict exists $port_enabled $port]} {
    set enabled_loads [dict get $port_enabled $port]
  }

  # Opcode bits at stage 2
  set opcode_true {}
  set opcode_low {}
  set opcode_flops {}
  foreach bit {21 22} {
    set flop [inst_named "$prefix.s2_order\[$bit\]\$_DFF_P_"]
    set low [pin_net $flop QN]
    lappend opcode_flops $flop
    lappend opcode_low $low
    set true NULL
    foreach iterm [signal_loads $low] {
      if {[string match INV* [master_of [$iterm getInst]]]} {
        set true [output_net [$iterm getInst]]
      }
    }
    lappend opcode_true $true
  }

  # Reason bit 0 from an inverter
  set bit0_net [pin_net $reason0 D]
  set bit0_low NULL
  set bit0_driver [[$bit0_net getFirstOutput] getInst]
  if {[string match INV* [master_of $bit0_driver]]} {
    set bit0_low [pin_net $bit0_driver A]
  }

  set disabled_net [new_net eco_port${port}_disabled]
  set reason_net [new_net eco_port${port}_reason_bit0]
  set enabled_net [new_net eco_port${port}_enabled]
  if {"NULL" ni $opcode_true || $bit0_low eq "NULL" || $enabled_loads eq {}} {
    set reason_gate [take_spare OR2x2 [center $reason0]]
    set disabled_gate [take_spare OR2x2 [centroid $load_cells]]
    set joined [list $reason_gate $disabled_gate {*}$opcode_flops]
    set enabled_gate {}
    if {$enabled_loads ne {}} {
      set enabled_gate [take_spare NOR2x1 [centroid [lmap iterm $enabled_loads {$iterm getInst}]]]
      lappend joined $enabled_gate
    }
    set halted_net [new_net eco_port${port}_halted]
    if {"NULL" ni $opcode_true} {
      set halted_gate [take_spare NOR3x1 [centroid $joined]]
      wire_spare $halted_gate [dict create A $halt_net B [lindex $opcode_true 1] C [lindex $opcode_true 0] Y $halted_net]
    } else {
      set other_gate [take_spare NAND2x1 [centroid $opcode_flops]]
      set other_net [new_net eco_port${port}_other]
      wire_spare $other_gate [dict create A [lindex $opcode_low 1] B [lindex $opcode_low 0] Y $other_net]
      role $other_gate "port $port not a new order"
      set halted_gate [take_spare NOR2x1 [centroid $joined]]
      wire_spare $halted_gate [dict create A $halt_net B $other_net Y $halted_net]
    }
    role $halted_gate "port $port halted (halt and new order)"
    wire_spare $disabled_gate [dict create A $tree_net B $halted_net Y $disabled_net]
    wire_spare $reason_gate [dict create A $bit0_net B $halted_net Y $reason_net]
    if {$enabled_gate ne {}} {
      wire_spare $enabled_gate [dict create A $tree_net B $halted_net Y $enabled_net]
    }
  } else {
    set enabled_tree [[lindex $enabled_loads 0] getNet]
    set other_gate [take_spare NAND2x1 [centroid $opcode_flops]]
    set disabled_gate [take_spare OAI21x1 [centroid $load_cells]]
    set reason_gate [take_spare OAI21x1 [center $reason0]]
    set enabled_gate [take_spare INVx1 [centroid [lmap iterm $enabled_loads {$iterm getInst}]]]
    set other_net [new_net eco_port${port}_other]
    wire_spare $other_gate [dict create A [lindex $opcode_low 1] B [lindex $opcode_low 0] Y $other_net]
    wire_spare $disabled_gate [dict create A1 $halt_net A2 $other_net B $enabled_tree Y $disabled_net]
    wire_spare $reason_gate [dict create A1 $halt_net A2 $other_net B $bit0_low Y $reason_net]
    wire_spare $enabled_gate [dict create A $disabled_net Y $enabled_net]
    role $other_gate "port $port not a new order"
  }

  foreach iterm $loads {
    move_load $iterm $disabled_net
  }
  role $disabled_gate "port $port disabled reject ([llength $loads] loads)"
  move_load [$reason0 findITerm D] $reason_net
  role $reason_gate "port $port reason bit 0"
  if {$enabled_loads ne {}} {
    foreach iterm $enabled_loads {
      move_load $iterm $enabled_net
    }
    role $enabled_gate "port $port enable ([llength $enabled_loads] loads)"
  } else {
    odb::dbNet_destroy $enabled_net
  }
}

role $halt_flop "control bit 1 (halt)"
role $halt_write "halt write term"
role $halt_next "halt next state"
role $read_term "halt read term"
role $read_or "read data bit 1"
role $halt_buffer "halt net driver"

puts "ECO GATES $gate_count"
puts "ECO FLOPS $flop_count"
if {$gate_count > 30 || $flop_count > 1} {
  puts "eco: over the budget of 30 gates and one flop"
}

# REROUTE
# Every touched net loses its wiring and is routed again around the wiring
# that stays. The halt net's loads are joined in a second incremental round
# whose layers are M6 and M7 only, so that its long run lies on M7.
dict unset touched [$halt_net getName]
set halt_loads {}
foreach iterm [$halt_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend halt_loads $iterm
  }
}
foreach iterm $halt_loads {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again, and the halt net"
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco.rpt

set_routing_layers -signal M6-M7 -clock M4-M7
global_route -start_incremental
foreach iterm $halt_loads {
  $iterm connect $halt_net
  [$iterm getInst] setDoNotTouch 1
}
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_halt.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
set guide_layers [dict create]
foreach guide [$halt_net getGuides] {
  dict incr guide_layers [[$guide getLayer] getName]
}
puts "eco: halt net guides by layer: $guide_layers"

puts "ECO SPARES"
foreach inst $used {
  lassign [record $inst] group pins
  puts [format "ECO SPARE %-20s %-20s %-9s %-40s pins %s" [$inst getName] [master_of $inst] $group \
    [dict get $roles [$inst getName]] $pins]
}
# The connected database goes to the detailed route of route.tcl.
write_db $stage_dir/5_eco_connected.odb
