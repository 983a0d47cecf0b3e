# Deliberately broken top floorplan for the self-test of scripts/check_floorplan.tcl,
# with four faults that the check must each name on a line of its own.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# A standard cell in the fuse keep-out at the northeast corner.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    $inst setLocation [expr {[$die xMax] - 15 * $dbu}] [expr {[$die yMax] - 15 * $dbu}]
    $inst setPlacementStatus PLACED
    puts "broken: [$inst getName] moved into the keep-out"
    break
  }
}

# The keep-out's M2 obstruction removed.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M2"} {
    odb::dbObstruction_destroy $obstruction
    puts "broken: M2 obstruction removed"
  }
}

# The pins of venue ports 2 and 3 swapped, slice for slice.
proc port_pins {port} {
  set names [list "ev_valid\[$port\]" "ev_ready\[$port\]" "vd_valid\[$port\]"]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "ev_data\[[expr {64 * $port + $bit}]\]"
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "vd_data\[[expr {32 * $port + $bit}]\]"
  }
  return $names
}
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
proc move_pin {bterm shapes} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbBox_destroy $box
    }
  }
  set bpin [lindex [$bterm getBPins] 0]
  foreach shape $shapes {
    lassign $shape - layer x0 y0 x1 y1
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  }
}
foreach name_a [port_pins 2] name_b [port_pins 3] {
  set a [$block findBTerm $name_a]
  set b [$block findBTerm $name_b]
  set shapes_a [pin_shapes $a]
  set shapes_b [pin_shapes $b]
  move_pin $a $shapes_b
  move_pin $b $shapes_a
}
puts "broken: venue ports 2 and 3 swapped"

# An AXI pin moved from the south edge to the west edge, at the middle of the die.
set pin [$block findBTerm {s_axi_awaddr[0]}]
set shapes {}
foreach shape [pin_shapes $pin] {
  lassign $shape bpin layer x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  lappend shapes [list $bpin $layer [$die xMin] $y [expr {[$die xMin] + $height}] [expr {$y + $width}]]
}
move_pin $pin $shapes
puts "broken: s_axi_awaddr\[0\] moved to the west edge"
