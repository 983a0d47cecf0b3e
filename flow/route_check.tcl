# DRC AROUND ROUTED NETS
# route_check_nets BLOCK NAMES REPORT_DIR runs the detailed router's DRC
# (drt::check_drc) in the box of each named net's wiring, grown by 1 um, with
# every net's wiring in place, and returns one entry a marker that touches a
# named net: {type layer nets box}. The router checks some rules (corner
# spacing among them) only between the nets it routes, so wiring held as fixed
# shapes during an incremental route can meet a rerouted wire in a violation
# that the router's own report leaves out (trial of change 2: 15 corner
# spacing markers on M2 and M3). Each box's report is kept in REPORT_DIR.

# The boxes of a wire's segments and vias, each grown by MARGIN.
proc route_check_wire_boxes {wire margin} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set boxes {}
  set last {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set last {}
      }
      continue
    }
    if {$last eq {}} {
      set last $point
    }
    lassign $last x0 y0
    lassign $point x1 y1
    lappend boxes [list [expr {min($x0, $x1) - $margin}] [expr {min($y0, $y1) - $margin}] \
      [expr {max($x0, $x1) + $margin}] [expr {max($y0, $y1) + $margin}]]
    set last $point
  }
  return $boxes
}

proc route_check_nets {block names report_dir} {
  file mkdir $report_dir
  set dbu [$block getDbUnitsPerMicron]
  set margin $dbu
  # The die is cut into tiles of 10 um; every tile that a grown segment box
  # touches is checked, as runs of touched tiles along each row of tiles.
  set tile [expr {10 * $dbu}]
  set die [$block getDieArea]
  set tiles [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach box [route_check_wire_boxes [$net getWire] $margin] {
      lassign $box x0 y0 x1 y1
      for {set row [expr {($y0 - [$die yMin]) / $tile}]} {$row <= ($y1 - [$die yMin]) / $tile} {incr row} {
        for {set column [expr {($x0 - [$die xMin]) / $tile}]} {$column <= ($x1 - [$die xMin]) / $tile} {incr column} {
          dict set tiles $row $column 1
        }
      }
    }
  }
  set regions {}
  foreach row [lsort -integer [dict keys $tiles]] {
    set start ""
    set previous ""
    foreach column [concat [lsort -integer [dict keys [dict get $tiles $row]]] end] {
      if {$start ne "" && ($column eq "end" || $column != $previous + 1)} {
        lappend regions [list [expr {[$die xMin] + $start * $tile}] [expr {[$die yMin] + $row * $tile}] \
          [expr {min([$die xMax], [$die xMin] + ($previous + 1) * $tile)}] \
          [expr {min([$die yMax], [$die yMin] + ($row + 1) * $tile)}]]
        set start ""
      }
      if {$column eq "end"} break
      if {$start eq ""} {
        set start $column
      }
      set previous $column
    }
  }
  set markers {}
  set seen [dict create]
  set index 0
  foreach region $regions {
    incr index
    set report $report_dir/region_$index.rpt
    file delete $report
    drt::check_drc -box $region -output_file $report -marker_name route_check_$index
    if {![file exists $report]} continue
    set file [open $report]
    set text [read $file]
    close $file
    foreach entry [regexp -all -inline -line {violation type:.*\n(?:\s+srcs:.*\n)?\s+bbox = .*} $text] {
      regexp {violation type: ([^\n]+)} $entry -> type
      set type [string map {" " _} [string trim $type]]
      set nets [lsort -unique [lmap {match net} [regexp -all -inline {net:(\S+)} $entry] {set net}]]
      regexp {bbox = (.*) on Layer (\S+)} $entry -> where layer
      set touches 0
      foreach net $nets {
        if {$net in $names} {
          set touches 1
        }
      }
      if {!$touches} continue
      set key [list $type $layer $nets $where]
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      lappend markers $key
    }
  }
  puts "route check: [llength $regions] regions of 10 um tiles around [llength $names] nets, [llength $markers] markers on them"
  return $markers
}
