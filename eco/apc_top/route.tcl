set input_db 5_eco_connected.odb
set clock_tree_built 1
source flow/apc_top/load.tcl

set block [ord::get_db_block]
file mkdir $stage_dir/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# NETS NAMED BY THE ROUTER
# A pin without an access point (DRT-1231) stops the router. Each pin so named
# in an earlier attempt (reroute_pins.txt, from the make rule) has its net's
# wiring removed, and the net is routed with the change. Its connection is cut
# and made again, so that the global router sees it.
proc pin_net {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  set bterm [$block findBTerm [string range $name [expr {$slash + 1}] end]]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  error "eco: the router named pin $name, which is not found"
}

set reroute {}
if {[file exists $stage_dir/reroute_pins.txt]} {
  set file [open $stage_dir/reroute_pins.txt]
  foreach pin [split [string trim [read $file]] "\n"] {
    set net [pin_net $pin]
    if {$net eq "NULL"} {
      error "eco: the router named pin $pin, which has no net"
    }
    if {[$net getWire] eq "NULL"} {
      error "eco: the router named pin $pin of net [$net getName], which was routed with the change already"
    }
    lappend reroute $net
  }
  close $file
}
if {[llength $reroute]} {
  global_route -start_incremental
  foreach net $reroute {
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set keep [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch [lindex $keep 0]
    $net setDoNotTouch [lindex $keep 1]
  }
  global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_reroute.rpt
  puts "eco: [llength $reroute] nets named by the router are routed again: [lmap net $reroute {$net getName}]"
}

# HELD NETS
# A detailed route of the whole top takes hours and over 20 GB, because the
# router works on every net. Every net that keeps its wiring is therefore
# held for the router's run: its wiring is copied to special wires, which the
# router takes as fixed shapes, and the wire itself is detached. Afterwards the
# copies go and each wire returns to its net.
proc layer_width {layer rule} {
  if {$rule ne "NULL"} {
    set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

proc other_layer {via layer} {
  if {[$via getBottomLayer] eq $layer} {
    return [$via getTopLayer]
  }
  return [$via getBottomLayer]
}

# A path segment as the DEF reader draws it: the width across, and half the
# width (or the given extension) past each end.
proc add_segment {swire layer width from to} {
  lassign $from x1 y1 e1
  lassign $to x2 y2 e2
  if {$x1 == $x2 && $y1 == $y2} return
  set half [expr {$width / 2}]
  if {$e1 eq ""} { set e1 $half }
  if {$e2 eq ""} { set e2 $half }
  if {$y1 == $y2} {
    if {$x1 > $x2} {
      lassign [list $x2 $e2 $x1 $e1] x1 e1 x2 e2
    }
    odb::dbSBox_create $swire $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}] NONE
  } else {
    if {$y1 > $y2} {
      lassign [list $y2 $e2 $y1 $e1] y1 e1 y2 e2
    }
    odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}] NONE
  }
}

proc hold_net {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set rule NULL
  set width 0
  set last {}
  set virtual 0
  array set points {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set rule NULL
        set width [layer_width $layer $rule]
        set last {}
        set virtual 0
      } $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set rule NULL
        set width [layer_width $layer $rule]
        set last [lrange $points([$decoder getJunctionValue]) 0 1]
        set virtual [expr {$op == $odb::dbWireDecoder_VWIRE}]
      } $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        set width [layer_width $layer $rule]
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
          set point [$decoder getPoint_ext]
        } else {
          set point [$decoder getPoint]
        }
        set points([$decoder getJunctionId]) $point
        if {$last ne {} && !$virtual} {
          add_segment $swire $layer $width $last $point
        }
        set last $point
      } $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        lassign $last x y
        odb::dbSBox_create $swire $via $x $y NONE
        set points([$decoder getJunctionId]) [list $x $y]
        set layer [other_layer $via $layer]
        set width [layer_width $layer $rule]
        set last [list $x $y]
      } $odb::dbWireDecoder_RECT {
        # Patches come from the base's DEF below, because the decoder's
        # rectangle is out of reach from Tcl.
      }
  }
  return $swire
}

set held {}
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend open_nets [$net getName]
    }
    continue
  }
  set swire [hold_net $net $wire]
  $wire detach
  $net setSpecial
  # The base's guides of a held net would send the router to it.
  $net clearGuides
  lappend held [list $net $wire $swire]
}
puts "eco: [llength $held] nets held, [llength $open_nets] nets to route"

# The router's patches (DEF RECT) of the held nets, which are the base's.
exec python3 eco/apc_top/def_patches.py $stage_dir/base_6_final.def $stage_dir/base_patches.txt
set held_swires [dict create]
foreach entry $held {
  lassign $entry net wire swire
  dict set held_swires [$net getName] $swire
}
set tech [[ord::get_db] getTech]
set patches 0
set file [open $stage_dir/base_patches.txt]
while {[gets $file line] >= 0} {
  lassign $line name layer_name x1 y1 x2 y2
  if {![dict exists $held_swires $name]} continue
  odb::dbSBox_create [dict get $held_swires $name] [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
  incr patches
}
close $file
puts "eco: $patches patches held"

# ACCESS POINTS
# The router stopped with signal 11 in dbITerm::setAccessPoint while it wrote
# its access points over those of the base's route, so those are dropped and
# found again.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# DETAILED ROUTE
# The router needs a large share of the machine's memory on this top, so it
# starts only with 16 GB free.
while 1 {
  set available [lindex [regexp -inline -line {^Mem:.*} [exec free -g]] 0 6]
  if {$available >= 16} break
  puts "eco: $available GB available, waiting"
  after 180000
}
# A stop of the router ends the attempt with status 3. The make rule then
# looks for DRT-1231 in the log, lists its pin and starts the next attempt.
if {[catch {
  detailed_route -droute_end_iter 64 \
    -output_drc $stage_dir/reports/eco_drc.rpt -output_maze $stage_dir/reports/eco_maze.log -verbose 1
} message]} {
  puts "eco: the detailed route stopped: $message"
  exit 3
}

# VIOLATIONS
set violations 0
if {[file exists $stage_dir/reports/eco_drc.rpt]} {
  set report [open $stage_dir/reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco: $violations violations left by the detailed router"

# RELEASE
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

# HALT NET LAYERS
set halt_net [$block findNet eco_halt]
set halt_layers [dict create]
set swire [hold_net $halt_net [$halt_net getWire]]
foreach box [$swire getWires] {
  if {![$box isVia]} {
    dict incr halt_layers [[$box getTechLayer] getName] [expr {max([$box getDX], [$box getDY])}]
  }
}
odb::dbSWire_destroy $swire
puts "eco: halt net wire length by layer (dbu): $halt_layers"
set halt_length [tcl::mathop::+ 0 {*}[dict values $halt_layers]]
set halt_m7 [expr {[dict exists $halt_layers M7] ? [dict get $halt_layers M7] : 0}]
if {2 * $halt_m7 < $halt_length} {
  error "eco: the halt net has [expr {$halt_m7 / 1000.0}] um of [expr {$halt_length / 1000.0}] um on M7, less than half"
}

# DATABASE, DEF AND NETLIST
# The database is written before extraction, which drops the router's patches.
# A route with violations is kept apart for a look, so that no later step
# takes it.
if {$violations} {
  write_db $stage_dir/6_eco_violations.odb
  error "detailed route left $violations violations"
}
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v
