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

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([master_of $inst]) has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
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

# Buffers that repair put between a register and its logic are passed.
proc logic_driver {net} {
  set inst [driver_of $net]
  while {$inst ne "NULL" && [regexp {^(BUF|HB)} [master_of $inst]]} {
    set inst [driver_of [pin_net $inst A]]
  }
  return $inst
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

# SPARES
# A spare is free while every input sits on its group's tie net and a gate's
# output drives nothing. A spare flop keeps its clock, scan enable and scan
# chain.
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

# The nearest group that still holds a free spare of every type asked for, and
# those spares, so that a port's gates come from one group.
proc take_group {types point} {
  global spares used
  lassign $point x y
  set best {}
  set groups [lsort -unique [lmap inst [dict get $spares [lindex $types 0]] {
    regexp {^(spare_\d+)_} [$inst getName] -> group
    set group
  }]]
  foreach group $groups {
    set taken {}
    foreach type $types {
      foreach inst [dict get $spares $type] {
        if {![string match ${group}_* [$inst getName]] || [lsearch -exact $used $inst] >= 0 ||
            [lsearch -exact $taken $inst] >= 0 || ![is_free $inst]} continue
        lappend taken $inst
        break
      }
    }
    if {[llength $taken] != [llength $types]} continue
    lassign [centroid $taken] gx gy
    set distance [expr {hypot($gx - $x, $gy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $taken]
    }
  }
  if {$best eq {}} {
    error "eco: no group holds free $types"
  }
  lappend used {*}[lindex $best 1]
  return [lindex $best 1]
}

# Every net whose pins change loses its wiring and is routed again.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}

# Connects a spare's pins, a dict of pin and net with the output included.
# The tie net and the spare are dont_touch, which the connection needs lifted.
proc wire_spare {inst pins} {
  global block
  regexp {^(spare_\d+)_} [$inst getName] -> group
  set tie [$block findNet ${group}_low]
  $tie setDoNotTouch 0
  set keep [$inst isDoNotTouch]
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
  $inst setDoNotTouch $keep
  $tie setDoNotTouch 1
}

proc move_load {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set roles [dict create]
proc role {inst text} {
  global roles
  dict set roles [$inst getName] $text
}

# The distance from a spare to the nearest other cell on each of its pins' nets.
proc pin_distances {inst} {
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
  return $pins
}

# INCREMENTAL ROUTE
# The global router records every connection change from here on.
global_route -start_incremental

# HALT REGISTER
# Control bit 1 takes the spare flop nearest the enable register, and its write
# and reset follow the enable register's own terms: the write select, the
# reset and the data bit.
set enable_flop [inst_named {u_bridge.enable$_SDFFE_PN0P_}]
set enable_mux [logic_driver [pin_net $enable_flop D]]
if {[master_of $enable_mux] ne "OA211x2_ASAP7_75t_R"} {
  error "eco: enable register's next state is [master_of $enable_mux]"
}
set no_write [pin_net $enable_mux A2]
set core_run [pin_net $enable_mux C]
set write_bit [net_named {cf_wdata[1]}]
set select [logic_driver $no_write]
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
touch $halt_low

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
# The flop has only an inverted output, so an inverter beside it gives the true
# halt, and a BUFx4 of the same group drives it down the west strip.
set halt_inverter [take_spare INVx1 [center $halt_flop]]
set halt_high [new_net eco_halt_local]
wire_spare $halt_inverter [dict create A $halt_low Y $halt_high]
set halt_buffer [take_spare BUFx4 [center $halt_flop]]
set halt_net [new_net eco_halt]
wire_spare $halt_buffer [dict create A $halt_high Y $halt_net]

# PORT LOGIC
# halted = halt & new order = AND3(halt, ~opcode[1], ~opcode[0]) of the stage 2
# opcode register's inverted outputs. One OR2 adds it to the port's disabled
# reject and takes over every load of that net, and one adds it to reason bit 0
# at the D pin of reject_reason[0].
for {set port 0} {$port < 8} {incr port} {
  set prefix "g_port\[$port\].u_port"
  set disabled_net [net_named "$prefix.disabled_reject"]
  set driver [driver_of $disabled_net]
  if {$driver eq "NULL" || [string first "[escaped $prefix].u_disabled" [$driver getName]] != 0 ||
      ![string match INV* [master_of $driver]]} {
    error "eco: port $port disabled reject is driven by [expr {$driver eq "NULL" ? "nothing" : [$driver getName]}]"
  }
  set loads [signal_loads $disabled_net]
  foreach iterm $loads {
    set name [[$iterm getInst] getName]
    if {[regexp {^g_port\\\[(\d)\\\]} $name -> other] && $other != $port} {
      error "eco: port $port disabled reject reaches $name"
    }
  }
  set reason0 [inst_named "$prefix.reject_reason\[0\]\$_DFF_P_"]
  set reason_old [pin_net $reason0 D]
  set opcode_low {}
  set opcode_flops {}
  foreach bit {21 22} {
    set flop [inst_named "$prefix.s2_order\[$bit\]\$_DFF_P_"]
    if {[$flop findITerm Q] ne "NULL" || [$flop findITerm QN] eq "NULL"} {
      error "eco: [$flop getName] ([master_of $flop]) is not a QN-only flop"
    }
    lappend opcode_flops $flop
    lappend opcode_low [pin_net $flop QN]
  }
  set joined [concat $opcode_flops [list $reason0] [lmap iterm $loads {$iterm getInst}]]
  lassign [take_group {AND3x1 OR2x2 OR2x2} [centroid $joined]] halted_gate disabled_gate reason_gate
  set halted_net [new_net eco_port${port}_halted]
  set disabled_new [new_net eco_port${port}_disabled]
  set reason_new [new_net eco_port${port}_reason_bit0]
  wire_spare $halted_gate [dict create A $halt_net B [lindex $opcode_low 1] C [lindex $opcode_low 0] Y $halted_net]
  wire_spare $disabled_gate [dict create A $disabled_net B $halted_net Y $disabled_new]
  wire_spare $reason_gate [dict create A $reason_old B $halted_net Y $reason_new]
  foreach iterm $loads {
    move_load $iterm $disabled_new
  }
  move_load [$reason0 findITerm D] $reason_new
  role $halted_gate "port $port halted"
  role $disabled_gate "port $port disabled reject ([llength $loads] loads)"
  role $reason_gate "port $port reason bit 0"
  puts "eco: port $port disabled reject from [$driver getName], [llength $loads] loads, reason bit 0 [$reason_old getName]"
}

role $halt_flop "control bit 1 (halt)"
role $halt_write "halt write term"
role $halt_next "halt next state"
role $read_term "halt read term"
role $read_or "read data bit 1"
role $halt_inverter "true halt"
role $halt_buffer "halt net driver"

# SPARES USED
set report [open $stage_dir/reports/spares_used.rpt w]
foreach inst $used {
  regexp {^(spare_\d+)_} [$inst getName] -> group
  set line [format "ECO SPARE %-20s %-20s %-9s %-36s pins %s" [$inst getName] [master_of $inst] $group \
    [dict get $roles [$inst getName]] [pin_distances $inst]]
  puts $line
  puts $report $line
}
close $report

# REROUTE
# Every touched net loses its wiring and is routed again around the wiring
# that stays. The halt net's loads are joined in a second incremental round.
dict unset touched [$halt_net getName]
set halt_loads [signal_loads $halt_net]
foreach iterm $halt_loads {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch 1
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again, and the halt net"
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco.rpt

global_route -start_incremental
foreach iterm $halt_loads {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  $iterm connect $halt_net
  $inst setDoNotTouch 1
}
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_halt.rpt

# HALT NET ON M7
# The incremental router keeps the halt net's long run on M5 whatever signal
# layers it is given, so its guides are laid again: a run of more than one
# gcell goes to M7 if it is vertical and to M6 if not, and each one-gcell guide
# (a pin or a junction) becomes a via stack up to M7. Runs and stack tops are
# widened by three gcells on each side, so that the router finds a free track
# beside the M7 and M6 supply straps.
set tech [ord::get_db_tech]
set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
set margin [expr {3 * $gcell}]
set die [$block getDieArea]
set boxes {}
set terms {}
set stacks [dict create]
foreach guide [$halt_net getGuides] {
  set box [$guide getBox]
  set level [string range [[$guide getLayer] getName] 1 end]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x1 - $x0 <= $gcell && $y1 - $y0 <= $gcell} {
    set key [list $x0 $y0 $x1 $y1]
    if {![dict exists $stacks $key] || [dict get $stacks $key] > $level} {
      dict set stacks $key $level
    }
    if {[$guide isConnectedToTerm]} {
      lappend terms [list $level $x0 $y0 $x1 $y1]
    }
  } elseif {$y1 - $y0 > $x1 - $x0} {
    lappend boxes [list 7 [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  } else {
    lappend boxes [list 6 [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}
dict for {key lowest} $stacks {
  lassign $key x0 y0 x1 y1
  for {set level $lowest} {$level <= 5} {incr level} {
    lappend boxes [list $level $x0 $y0 $x1 $y1]
  }
  foreach level {6 7} {
    lappend boxes [list $level [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}
$halt_net clearGuides
set guide_layers [dict create]
foreach entry [lsort -unique $boxes] {
  lassign $entry level x0 y0 x1 y1
  set layer [$tech findLayer M$level]
  set rect [odb::Rect]
  $rect init [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
    [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]
  set guide [odb::dbGuide_create $halt_net $layer $layer $rect 0]
  if {[lsearch -exact $terms $entry] >= 0} {
    $guide setIsConnectedToTerm 1
  }
  dict incr guide_layers M$level
}
puts "eco: halt net guides by layer: $guide_layers"

# NETS TO ROUTE
# Every touched net is routed again by the reroute stage. The halt net keeps
# the guides laid here, which the stage routes without a global route of its
# own.
set listing [open $stage_dir/changed_nets.txt w]
foreach name [lsort [concat [dict keys $touched] [list [$halt_net getName]]]] {
  puts $listing $name
}
close $listing
set listing [open $stage_dir/guided_nets.txt w]
puts $listing [$halt_net getName]
close $listing

write_db $stage_dir/5_eco_connected.odb
