# Usage: openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_LEVEL
# (apc_bank or apc_top), CHECK_DB (a placed database) and CHECK_FLOORPLAN_DB
# (the same level's floorplan database) in the environment. CHECK_CHANGE names a
# Tcl file that is sourced after the placed database is read, for the self-test.
# CHECK_STAGE=floorplan judges a floorplan database given as both databases.

set level $::env(CHECK_LEVEL)

# STAGE
# A floorplan database holds the outline, pins, macros, rows, keep-out and
# scan flops, but no placed cell, wire, scan chain or spare. At that stage the
# check judges utilization, outline, pins, port order, macro orientation,
# channels, keep-out and the flow's routing layers, and names what it leaves
# to the placed and routed databases.
set stage placed
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}
if {$stage ni {placed floorplan}} {
  error "unknown stage $stage"
}
set placed [expr {$stage eq "placed"}]
proc not_judged {what} {
  puts "not judged at the floorplan stage: $what"
}
set failures 0
set checked 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  global checked
  incr checked
  puts "pass $message"
}

proc judge {condition message} {
  if {$condition} {
    pass $message
  } else {
    fail $message
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_filler {master} {
  return [expr {[$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
    || [string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
    || [string match {DECAP*} [$master getName]]}]
}

# TARGETS
# Values are the specification's: utilization, outline, keep-out, channels,
# routing layers, scan chains, SLVT share and spare coverage.
if {$level eq "apc_bank"} {
  set utilization 0.54
  set max_height 78.0
  set top_layer M6
  set chains 4
  set flow_scripts [glob flow/place_global.tcl flow/place_detail.tcl]
} elseif {$level eq "apc_top"} {
  set utilization 0.52
  set aspect 1.6
  set top_layer M7
  set chains 20
  set keep_out 30.0
  set max_channel 10.0
  set flow_scripts [glob flow/apc_top/place_global.tcl flow/apc_top/place_detail.tcl]
} else {
  error "unknown level $level"
}
set utilization_tolerance 0.03
set max_slvt_share 0.32
set min_spare_share 0.02
set spare_reach 25.0

# STARTING UTILIZATION
# Measured on the floorplan database, where cells, scan flops and macros are in
# but repair and spares are not yet.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  if {![is_filler [$inst getMaster]]} {
    set used [expr {$used + [area_of [$inst getMaster]]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start [expr {$used / $core_area}]
judge [expr {abs($start - $utilization) <= $utilization_tolerance}] \
  [format "starting utilization %.3f against %.2f" $start $utilization]

# PLACED DATABASE
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CHANGE)] && $::env(CHECK_CHANGE) ne ""} {
  source $::env(CHECK_CHANGE)
}
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# OUTLINE
set width [microns [$die dx]]
set height [microns [$die dy]]
if {$level eq "apc_bank"} {
  judge [expr {$height <= $max_height}] [format "bank height %.2f um, at most %.1f" $height $max_height]
} else {
  set ratio [expr {$height / $width}]
  judge [expr {abs($ratio - $aspect) <= 0.1}] [format "outline %.1f x %.1f um, %.2f tall to 1 wide" $width $height $ratio]
}

# PLACEMENT STATUS
if {$placed} {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  judge [expr {$unplaced == 0}] "$unplaced instances unplaced"
} else {
  not_judged "placement status (standard cells are placed later)"
}

# PINS
proc pin_box {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc on_edge {bterm edge} {
  global die_x0 die_y0 die_x1 die_y1
  lassign [pin_box $bterm] x0 y0 x1 y1
  switch $edge {
    west { return [expr {$x0 == $die_x0}] }
    east { return [expr {$x1 == $die_x1}] }
    south { return [expr {$y0 == $die_y0}] }
    north { return [expr {$y1 == $die_y1}] }
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge west
  if {$level eq "apc_top" && ![string match {ev_*} $name] && ![string match {vd_*} $name]} {
    set edge south
  }
  if {![on_edge $bterm $edge]} {
    lappend misplaced $name
  }
}
judge [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# PORT ORDER
# Venue port 0 is at the north, and each port's event and verdict pins lie
# together, above every pin of the next port.
if {$level eq "apc_top"} {
  set out_of_order {}
  set previous_low {}
  for {set port 0} {$port < 8} {incr port} {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set bit -1
      if {[regexp {^(ev_valid|ev_ready|vd_valid)\[(\d+)\]$} $name -> base bit]} {
      } elseif {[regexp {^ev_data\[(\d+)\]$} $name -> index]} {
        set bit [expr {$index / 64}]
      } elseif {[regexp {^vd_data\[(\d+)\]$} $name -> index]} {
        set bit [expr {$index / 32}]
      }
      if {$bit != $port} {
        continue
      }
      lassign [pin_box $bterm] x0 y0 x1 y1
      if {$low eq {} || $y0 < $low} { set low $y0 }
      if {$high eq {} || $y1 > $high} { set high $y1 }
    }
    if {$previous_low ne {} && $high > $previous_low} {
      lappend out_of_order $port
    }
    set previous_low $low
  }
  judge [expr {[llength $out_of_order] == 0}] "venue ports in order, out of order: \{$out_of_order\}"
}

# MACRO ORIENTATION
# Every macro has its pins on its west edge, so R0 faces west and MY faces east.
# The western macro of each facing pair is mirrored.
proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}
proc facing {insts} {
  set west {}
  set east {}
  foreach inst $insts {
    switch [$inst getOrient] {
      MY { lappend west [[$inst getBBox] xMax] }
      R0 { lappend east [[$inst getBBox] xMin] }
      default { return 0 }
    }
  }
  if {[llength $west] != [llength $east] || [llength $west] == 0} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$west] < [tcl::mathfunc::min {*}$east]}]
}
if {$level eq "apc_bank"} {
  judge [facing [macros_of fakeregfile_128x64]] "position regfiles in facing columns, west column mirrored"
  judge [facing [macros_of fakeram7_256x32]] "limit SRAMs a facing pair, west one mirrored"
} else {
  set maps [macros_of fakeram7_256x32]
  set wrong [lmap inst $maps {expr {[$inst getOrient] eq "MY" ? [continue] : [$inst getName]}}]
  judge [expr {[llength $maps] == 8 && [llength $wrong] == 0}] "map SRAMs mirrored to face the spine: [llength $maps] found, wrong: $wrong"
  set banks [macros_of apc_bank]
  set wrong [lmap inst $banks {expr {[$inst getOrient] eq "R0" ? [continue] : [$inst getName]}}]
  judge [expr {[llength $banks] == 4 && [llength $wrong] == 0}] "banks face west: [llength $banks] found, wrong: $wrong"

  # CHANNELS
  set boxes [lsort -integer -decreasing -index 1 [lmap inst $banks {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set gaps {}
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set upper [lindex $boxes [expr {$index - 1}]]
    set lower [lindex $boxes $index]
    lappend gaps [microns [expr {[lindex $upper 1] - [lindex $lower 3]}]]
  }
  set widest [tcl::mathfunc::max 0 {*}$gaps]
  judge [expr {$widest <= $max_channel && [tcl::mathfunc::min 1 {*}$gaps] >= 0}] "channels between banks $gaps um, at most $max_channel"

  # KEEP-OUT
  # The northeast corner holds no cell, no row and no routing below M5.
  set x0 [expr {$die_x1 - round($keep_out * $dbu)}]
  set y0 [expr {$die_y1 - round($keep_out * $dbu)}]
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
  judge [expr {[llength $intruders] == 0}] "[llength $intruders] cells in the keep-out [lrange $intruders 0 4]"
  set rows_in 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box yMax] > $y0} {
      incr rows_in
    }
  }
  judge [expr {$rows_in == 0}] "$rows_in rows in the keep-out"
  foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0
          && [$box xMax] >= $die_x1 && [$box yMax] >= $die_y1} {
        set covered 1
      }
    }
    judge $covered "keep-out blocked on $layer"
  }
}

# ROUTING LAYERS
set layers {}
foreach script $flow_scripts {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+-signal\s+\S+-(M\d)\s+-clock\s+\S+-(M\d)} $line -> signal clock]} {
      lappend layers $signal $clock
    }
  }
  close $file
}
judge [expr {[llength $layers] > 0 && [lsort -unique $layers] eq $top_layer}] "flow routes up to $top_layer: $layers"
if {$placed} {
  set high_wires {}
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # Each path of the routed wire starts on a layer, and each shape along it
    # names the layer it reaches.
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set high 0
    while {!$high && [$paths getNextPath $path]} {
      set high [expr {[[$path cget -layer] getRoutingLevel] > $top_level}]
      while {!$high && [$paths getNextShape $shape]} {
        set high [expr {[[$shape cget -layer] getRoutingLevel] > $top_level}]
      }
    }
    if {$high} {
      lappend high_wires [$net getName]
    }
  }
  judge [expr {[llength $high_wires] == 0}] "[llength $high_wires] signal nets above $top_layer [lrange $high_wires 0 4]"
} else {
  not_judged "signal wires above $top_layer (nets are routed later)"
}

# SCAN CHAINS
# Each chain runs from scan_in[n] to scan_out[n] through SI and QN pins, and
# through a bank's own chain where it enters one. Hold repair puts buffers on
# the shift paths, so the trace passes through buffers and inverters.
proc next_stage {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match {scan_in*} $pin]} {
      return $iterm
    }
  }
  if {$depth < 32} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          set found [next_stage $output [expr {$depth + 1}]]
          if {$found ne {}} {
            return $found
          }
        }
      }
    }
  }
  return {}
}
proc reaches_port {net name {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  if {$depth < 32} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && [reaches_port $output $name [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
if {$placed} {
  set on_chain {}
  set broken {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
      set iterm [next_stage $net]
      if {$iterm eq {}} {
        set ended [reaches_port $net "scan_out\[$chain\]"]
        break
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend on_chain [$inst getName]
        set net [[$inst findITerm QN] getNet]
      } else {
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
      incr length
    }
    if {!$ended} {
      lappend broken $chain
    }
  }
  judge [expr {[llength $broken] == 0}] "$chains scan chains reach their scan_out, broken: \{$broken\}"
  set off_chain {}
  foreach inst [$block getInsts] {
    if {[string match {SDF*} [[$inst getMaster] getName]] && [lsearch -exact $on_chain [$inst getName]] < 0} {
      lappend off_chain [$inst getName]
    }
  }
  judge [expr {[llength $off_chain] == 0}] "[llength $off_chain] scan flops on no chain [lrange $off_chain 0 4]"
} else {
  not_judged "scan chains and flops on no chain (chains are stitched after global placement)"
}
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
# The ready enables of the reset synchronizers (their enable_chain flops) are
# the only flops with an asynchronous reset, and no scan flop has one.
set allowed_plain [lmap name $plain {expr {[string match {u_reset_*.enable_chain*} $name] ? $name : [continue]}}]
set unscanned [lmap name $plain {expr {$name in $allowed_plain ? [continue] : $name}}]
judge [expr {[llength $unscanned] == 0}] "[llength $unscanned] flops without scan [lrange $unscanned 0 4], [llength $allowed_plain] ready enables apart"

# THRESHOLD VOLTAGE
if {$placed} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} {
      continue
    }
    incr cells
    if {[string match {*_ASAP7_75t_SL} [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? double($slvt) / $cells : 1.0}]
  judge [expr {$share <= $max_slvt_share}] [format "SLVT %d of %d cells (%.1f%%), at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $max_slvt_share}]]
} else {
  not_judged "SLVT share (the repair stages choose threshold voltages)"
}

# SPARES
# Groups are the cells named spare_NN_*. Every other logic cell must lie within
# reach of a group's centre.
if {$placed} {
  set spare_area 0.0
  set cell_area 0.0
  array set group_box {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} {
      continue
    }
    set area [area_of $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      set spare_area [expr {$spare_area + $area}]
      lassign [$inst getLocation] x y
      lappend group_box($group) [microns $x] [microns $y]
    }
  }
  set spare_share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0}]
  judge [expr {$spare_share >= $min_spare_share}] [format "spares %.2f%% of standard-cell area, at least %.0f%%" [expr {100 * $spare_share}] [expr {100 * $min_spare_share}]]
  set centres {}
  foreach group [array names group_box] {
    set xs {}
    set ys {}
    foreach {x y} $group_box($group) {
      lappend xs $x
      lappend ys $y
    }
    lappend centres [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  }
  set far {}
  set reach2 [expr {$spare_reach * $spare_reach}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master] || [string match {spare_*} [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set near 0
    foreach {cx cy} $centres {
      if {($cx - $x) * ($cx - $x) + ($cy - $y) * ($cy - $y) <= $reach2} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend far [$inst getName]
    }
  }
  judge [expr {[llength $far] == 0}] "[llength $far] logic cells beyond $spare_reach um of a spare group [lrange $far 0 4]"
} else {
  not_judged "spare share and reach (spares are placed with the scan chains, after global placement)"
}

# VERDICT
puts "$checked passed, $failures failed"
if {$failures} {
  exit 1
}
