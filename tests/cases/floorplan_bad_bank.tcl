# Deliberately broken bank floorplan for the self-test of scripts/check_floorplan.tcl.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
set pin [$block findBTerm cf_ack]
foreach bpin [$pin getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBox_destroy $box
    set x [expr {([[$block getDieArea] xMax] + [[$block getDieArea] xMin]) / 2}]
    set y [[$block getDieArea] yMax]
    odb::dbBox_create $bpin $layer $x [expr {$y - $height}] [expr {$x + $width}] $y
  }
}
