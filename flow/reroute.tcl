read_db $::env(REROUTE_IN)
set block [ord::get_db_block]
set reports $::env(REROUTE_REPORTS)
file mkdir $reports
set_routing_layers -signal $::env(REROUTE_LAYERS) -clock $::env(REROUTE_CLOCK_LAYERS)

proc read_names {path} {
  if {$path eq "" || ![file exists $path]} {
    return {}
  }
  set file [open $path]
  set names [lsort -unique [lsearch -all -inline -not [split [read $file] "\n"] {}]]
  close $file
  return $names
}

# LISTED NETS
# The nets whose connections changed, the held nets that met them in a
# violation of an earlier attempt (REROUTE_EXTRA), and the nets of pins that
# the router named in an earlier attempt as having no access point (DRT-1231).
set names [concat [read_names $::env(REROUTE_NETS)] \
  [read_names [expr {[info exists ::env(REROUTE_EXTRA)] ? $::env(REROUTE_EXTRA) : ""}]]]
set guided [read_names [expr {[info exists ::env(REROUTE_GUIDED)] ? $::env(REROUTE_GUIDED) : ""}]]
set pins [read_names [expr {[info exists ::env(REROUTE_PINS)] ? $::env(REROUTE_PINS) : ""}]]
foreach pin $pins {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set net NULL
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    error "reroute: the router named pin $pin, which has no net"
  }
  lappend names [$net getName]
}
set names [lsort -unique $names]
set file [open $reports/listed_nets.txt w]
puts $file [join $names \n]
close $file

# Each listed net loses its wiring. Its guides are laid again by a global route
# of the listed nets alone, so that every other net keeps its own; a net whose
# guides the calling stage laid (REROUTE_GUIDED) keeps them. A net left with a
# single pin stays unrouted.
set routed {}
set global {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: net $name is not in [file tail $::env(REROUTE_IN)]"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "reroute: net $name is a supply or special net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    $net clearGuides
    continue
  }
  lappend routed $net
  if {$name ni $guided} {
    $net clearGuides
    grt::add_net_to_route $net
    lappend global $net
  }
}
puts "reroute: [llength $names] nets listed, [llength $routed] to route, [llength $global] of them routed globally"
if {[llength $global]} {
  global_route -congestion_report_file $reports/congestion.rpt
}

# HELD NETS
# The detailed router rips up and routes again every net that has wiring, so
# every net that keeps its wiring is held: its wiring is copied to special
# wires, which the router takes as fixed shapes, and the wire itself is
# detached until the route is done. The router then works on the listed nets
# alone.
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

# Each held shape on a routing layer also stands as a blockage while the
# router runs. The router checks corner spacing between the wires that it
# routes and blockages, but not against special wiring: on a trial of change
# 1, holding by special wiring alone left 5 corner spacing markers on M2 and M3
# between routed and held wires (15 on the top's change 2), and with the
# blockages none.
set ::blockages {}
set ::blocking 0
proc block_shape {layer x1 y1 x2 y2} {
  if {$::blocking && [$layer getType] eq "ROUTING"} {
    lappend ::blockages [odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2]
  }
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
    block_shape $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]
  } else {
    if {$y1 > $y2} {
      lassign [list $y2 $e2 $y1 $e1] y1 e1 y2 e2
    }
    odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}] NONE
    block_shape $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]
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
        foreach box [$via getBoxes] {
          block_shape [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
        set points([$decoder getJunctionId]) [list $x $y]
        set layer [other_layer $via $layer]
        set width [layer_width $layer $rule]
        set last [list $x $y]
      } $odb::dbWireDecoder_RECT {
        # Patches come from a DEF of the same wiring below, because the
        # decoder's rectangle is out of reach from Tcl.
      }
  }
  return $swire
}

# The router's patches (DEF RECT) of the held nets.
write_def $reports/held.def
set ::blocking 1
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [hold_net $net $wire]
  $wire detach
  $net setSpecial
  $net clearGuides
  lappend held [list $net $wire $swire]
}
exec python3 flow/def_patches.py $reports/held.def $reports/held_patches.txt
set held_swires [dict create]
foreach entry $held {
  lassign $entry net wire swire
  dict set held_swires [$net getName] $swire
}
set tech [[ord::get_db] getTech]
set patches 0
set file [open $reports/held_patches.txt]
while {[gets $file line] >= 0} {
  lassign $line name layer_name x1 y1 x2 y2
  if {![dict exists $held_swires $name]} continue
  odb::dbSBox_create [dict get $held_swires $name] [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
  block_shape [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  incr patches
}
close $file
file delete $reports/held.def
puts "reroute: [llength $held] nets held with $patches patches"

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
# A stop of the router ends the attempt with status 3, and flow/reroute.sh
# then lists the pin that DRT-1231 names and starts the next attempt.
set start [clock seconds]
if {[catch {
  detailed_route -droute_end_iter 10 -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -verbose 1
} message]} {
  puts "reroute: the detailed route stopped: $message"
  exit 3
}
set minutes [expr {([clock seconds] - $start) / 60.0}]
set violations 0
set neighbours {}
if {[file exists $reports/route_drc.rpt]} {
  set report [open $reports/route_drc.rpt]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type:} $text]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $names} {
      lappend neighbours $name
    }
  }
}

# RELEASE
set ::blocking 0
foreach blockage $::blockages {
  odb::dbObstruction_destroy $blockage
}
set ::blockages {}
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

# WIRE BY LAYER
# The routed length of each listed net on each layer, from a held copy.
set open_nets {}
set lengths [open $reports/layers.txt w]
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
    continue
  }
  set swire [hold_net $net [$net getWire]]
  set layers [dict create]
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      dict incr layers [[$box getTechLayer] getName] [expr {max([$box getDX], [$box getDY])}]
    }
  }
  odb::dbSWire_destroy $swire
  puts $lengths [list [$net getName] $layers]
}
close $lengths

# SUMMARY
set summary "reroute: [llength $names] nets listed, $violations violations"
puts $summary
set report [open $reports/reroute.txt w]
puts $report $summary
puts $report [format "reroute: %d nets routed in %.1f min, %d left without wiring" \
  [llength $routed] $minutes [llength $open_nets]]
close $report
# A held net that meets a routed one in a violation is routed with the listed
# nets in the next attempt (status 4), since the router takes held wiring as
# fixed and checks some of its rules only between the nets that it routes.
if {$violations || [llength $open_nets]} {
  write_db [file rootname $::env(REROUTE_OUT)]_failed.odb
  set neighbours [lsort -unique $neighbours]
  set file [open $reports/violation_nets.txt w]
  puts $file [join $neighbours \n]
  close $file
  puts "reroute: $violations violations, [llength $open_nets] nets without wiring: $open_nets"
  puts "reroute: held nets met in a violation: $neighbours"
  exit [expr {[llength $neighbours] && ![llength $open_nets] ? 4 : 1}]
}
write_db $::env(REROUTE_OUT)
if {[info exists ::env(REROUTE_DEF)] && $::env(REROUTE_DEF) ne ""} {
  write_def $::env(REROUTE_DEF)
}
