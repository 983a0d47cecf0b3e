set input_db $::env(ECO_ROUTE_INPUT)
set clock_tree_built 1
source flow/apc_top/load.tcl

set block [ord::get_db_block]
file mkdir $stage_dir/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# HELD NETS
# A detailed route of the whole top takes hours and over 20 GB, because the
# router works on every net. Every net that keeps its wiring is therefore
# held for the router's run: its wiring is copied to special wires, which the
# router takes as fixed shapes, and the wire itself is detached. Afterwards the
# copies go and each wire returns to its net. Only the nets that change.tcl
# left unrouted (the new nets and the touched ones) are routed.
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
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      incr open_nets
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
puts "eco: [llength $held] nets held, $open_nets nets to route"

# The router's patches (DEF RECT) of the held nets, which are the base's.
exec python3 eco/apc_top/def_patches.py build/flow/apc_top/6_final.def $stage_dir/base_patches.txt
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
# The router needs most of the machine's memory on this top, so it starts only
# with 20 GB free.
while 1 {
  set available [lindex [regexp -inline -line {^Mem:.*} [exec free -g]] 0 6]
  if {$available >= 20} break
  puts "eco: $available GB available, waiting"
  after 180000
}
detailed_route -droute_end_iter 64 \
  -output_drc $stage_dir/reports/eco_drc.rpt -output_maze $stage_dir/reports/eco_maze.log -verbose 1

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
set halt_net [$block findNet eco_halt_low]
set halt_layers [dict create]
set swire [hold_net $halt_net [$halt_net getWire]]
foreach box [$swire getWires] {
  if {![$box isVia]} {
    dict incr halt_layers [[$box getTechLayer] getName] [expr {max([$box getDX], [$box getDY])}]
  }
}
odb::dbSWire_destroy $swire
puts "eco: halt net wire length by layer (dbu): $halt_layers"

# DATABASE, DEF AND NETLIST
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v
if {$violations} {
  error "detailed route left $violations violations"
}

# GDS
# As the base's finish stage streams it: the platform's layer map, LEF paths
# counted from the DEF's folder, the bank's own layout merged.
set layouts $::env(GDS_FILES)
if {[file exists $::env(TOP_BANK_GDS)]} {
  lappend layouts $::env(TOP_BANK_GDS)
} else {
  set ::env(GDS_ALLOW_EMPTY) "fake.*|apc_bank"
}
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) \
  [lsearch -all -inline -not -glob $::env(ADDITIONAL_LEFS) */apc_bank.lef] $::env(TOP_BANK_LEF)]
set layout_tech $stage_dir/klayout.lyt
exec python3 $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $layout_tech \
  --lef-files {*}[lmap lef $lefs {file normalize $lef}] --reference-dir $stage_dir
exec klayout -zz -rd design_name=$design -rd in_def=$stage_dir/6_final.def \
  -rd in_files=[join $layouts] -rd seal_file= -rd layer_map= \
  -rd out_file=$stage_dir/6_final.gds -rd tech_file=$layout_tech \
  -rm $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
