set input_db 5_route_eco.odb
set clock_tree_built 1
source flow/apc_top/load.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# M8 AND M9 ON THE ROUTED TOP
# top-route-4 was built with M8 and M9 at a 21.6 um pitch, and its banks read
# 3.5% of drop at sign-off. The grid rules now ask for 7.2 um. pdngen stops on
# the routed database (ORD-2008), so the missing straps are added here, with
# the vias that pdngen made for the same crossings. Signals end on M7, so
# nothing else moves. On a grid built at 7.2 um every strap exists already
# and this stage adds nothing.
set pitch 7200
set added_straps 0
set added_vias 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set straps [dict create M7 {} M8 {} M9 {}]
  set via_defs [dict create]
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via ne "NULL"} {
        set key [[$via getBottomLayer] getName]/[expr {[$box xMax] - [$box xMin]}]x[expr {[$box yMax] - [$box yMin]}]
        lassign [$box getViaXY] via_x via_y
        dict set via_defs $key [list $via [expr {$via_x - [$box xMin]}] [expr {$via_y - [$box yMin]}]]
      }
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {$layer in {M7 M8 M9}} {
      dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # New straps at the pitch, across the span of the widest existing one.
  foreach {layer axis} {M8 y M9 x} {
    set existing [dict get $straps $layer]
    set first [lindex [lsort -integer -index [expr {$axis eq "y" ? 1 : 0}] $existing] 0]
    set widest ""
    set size 0
    foreach box $existing {
      set length [expr {[lindex $box 2] - [lindex $box 0] + [lindex $box 3] - [lindex $box 1]}]
      if {$length > $size} {
        set size $length
        set widest $box
      }
    }
    lassign $first x0 y0 x1 y1
    lassign $widest span_x0 span_y0 span_x1 span_y1
    set width [expr {$axis eq "y" ? $y1 - $y0 : $x1 - $x0}]
    set start [expr {$axis eq "y" ? $y0 : $x0}]
    set low [expr {$axis eq "y" ? [$core yMin] : [$core xMin]}]
    set high [expr {$axis eq "y" ? [$core yMax] : [$core xMax]}]
    while {$start - $pitch >= $low} {
      set start [expr {$start - $pitch}]
    }
    for {set position $start} {$position + $width <= $high} {incr position $pitch} {
      set taken 0
      foreach box $existing {
        set at [expr {$axis eq "y" ? [lindex $box 1] : [lindex $box 0]}]
        if {abs($at - $position) < $width} {
          set taken 1
        }
      }
      if {$taken} {
        continue
      }
      if {$axis eq "y"} {
        set box [list $span_x0 $position $span_x1 [expr {$position + $width}]]
      } else {
        set box [list $position $span_y0 [expr {$position + $width}] $span_y1]
      }
      odb::dbSBox_create $swire [$tech findLayer $layer] {*}$box STRIPE
      dict lappend straps $layer [concat $box new]
      incr added_straps

      # M9 straps are the block's supply pins.
      if {$layer eq "M9"} {
        set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
        odb::dbBox_create $pin [$tech findLayer M9] {*}$box
        $pin setPlacementStatus FIRM
      }
    }
  }

  # Vias at every crossing where one of the two straps is new.
  foreach {bottom top} {M7 M8 M8 M9} {
    foreach lower [dict get $straps $bottom] {
      foreach upper [dict get $straps $top] {
        if {[lindex $lower 4] ne "new" && [lindex $upper 4] ne "new"} {
          continue
        }
        set cross_x0 [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set cross_x1 [expr {min([lindex $lower 2], [lindex $upper 2])}]
        set cross_y0 [expr {max([lindex $lower 1], [lindex $upper 1])}]
        set cross_y1 [expr {min([lindex $lower 3], [lindex $upper 3])}]
        if {$cross_x1 <= $cross_x0 || $cross_y1 <= $cross_y0} {
          continue
        }
        set key $bottom/[expr {$cross_x1 - $cross_x0}]x[expr {$cross_y1 - $cross_y0}]
        if {![dict exists $via_defs $key]} {
          continue
        }
        lassign [dict get $via_defs $key] via offset_x offset_y
        odb::dbSBox_create $swire $via [expr {$cross_x0 + $offset_x}] [expr {$cross_y0 + $offset_y}] STRIPE
        incr added_vias
      }
    }
  }
}
puts "grid: $added_straps straps and $added_vias vias added on M8 and M9"

# PORT NET NAMES
# An output port's net must carry the port's name, or a written netlist
# assigns the port to itself. The eco stage of top-route-4 moved each buffered
# output port onto the buffer's new net and left the port's name on the
# driver's side, so the two net names are swapped here. Wires stay with their
# nets, and a database that is already right is left alone.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set named [$block findNet [$bterm getName]]
  if {$named eq "NULL"} {
    continue
  }
  set inner_name [$net getName]
  $named rename ${inner_name}_swap
  $net rename [$bterm getName]
  $named rename $inner_name
  incr renamed
}
puts "grid: $renamed output port nets renamed"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $stage_dir/5_route_grid.odb
