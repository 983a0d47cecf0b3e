# SPARE GROUPS
# Each group holds two scan flops, eighteen gates and a BUFx4 with their inputs
# on one tie cell, for metal-only changes. The BUFx4 is there to drive the
# halt net of the B stepping down the west strip. The AND3 and the second OR2
# let one group give a port its part of that change in three gates: the AND3
# of the true halt net and the inverted outputs (QN) of the stage 2 opcode
# register, one OR2 into the port's disabled reject and one into its reason
# bit 0. They come last in the list, so the other gates keep their names.
# Groups sit on a grid of at most 35 um over the top's own rows (the west strip
# and the strip above bank 0), so that every logic cell is within 25 um of one,
# and the grid is refined until the spares reach the share below. Flops join
# the clk_core tree and scan chains, gates are dont_touch and are legalized by
# detailed placement.
set spare_gates {
  NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NOR2x1 NOR3x1 AOI21x1
  AOI21x1 OAI21x1 OAI21x1 AND2x2 OR2x2 INVx1 INVx1 BUFx2 BUFx4 AND3x1
  OR2x2
}
set spare_vt L
set spare_flop SDFHx1
set spare_tie TIELOx1

set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Macros and every hard blockage (keep-out, bank channels) are kept clear.
set cell_area 0.0
set blocked {}
set bank_x0 $core_x1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  if {[$master isBlock]} {
    lappend blocked $corners
    if {[$master getName] eq "apc_bank"} {
      set bank_x0 [expr {min($bank_x0, [lindex $corners 0])}]
    }
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set group_area 0.0
foreach cell [concat $spare_flop $spare_flop $spare_gates $spare_tie] {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The nearest point outside every blocked box and its margin, or none after a few moves.
proc free_point {x y boxes core {depth 0}} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 3 && $x < $x1 + 3 && $y > $y0 - 3 && $y < $y1 + 3} {
      if {$depth > 4} {
        return {}
      }
      set best {}
      foreach {px py} [list [expr {$x0 - 3}] $y [expr {$x1 + 3}] $y $x [expr {$y0 - 3}] $x [expr {$y1 + 3}]] {
        if {$px < $core_x0 + 1 || $px > $core_x1 - 5 || $py < $core_y0 + 1 || $py > $core_y1 - 2} {
          continue
        }
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
      if {$best eq {}} {
        return {}
      }
      return [free_point [lindex $best 1] [lindex $best 2] $boxes $core [expr {$depth + 1}]]
    }
  }
  return [list $x $y]
}

# GRID
# The west strip runs the full height. The strip above bank 0 gets one more
# row of groups west of the keep-out.
set width [expr {$bank_x0 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set north_y0 [tcl::mathfunc::max {*}[lmap box $blocked {
  expr {[lindex $box 0] >= $bank_x0 - 3 && [lindex $box 3] < $core_y1 - 1 ? [lindex $box 3] : 0}
}]]
# The share is set above 2% because repair and the clock tree add cells later,
# by 18.6% in the bank's run bank-route-2.
set spare_share 0.028
set columns [expr {int(ceil($width / 35.0))}]
set rows [expr {int(ceil($height / 35.0))}]
set north_columns [expr {int(ceil(($core_x1 - $bank_x0 - 30.0) / 35.0))}]
while 1 {
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend points [list [expr {$core_x0 + ($column + 0.5) * $width / $columns}] \
        [expr {$core_y0 + ($row + 0.5) * $height / $rows}]]
    }
  }
  for {set column 0} {$column < $north_columns} {incr column} {
    lappend points [list [expr {$bank_x0 + ($column + 0.5) * ($core_x1 - $bank_x0 - 30.0) / $north_columns}] \
      [expr {($north_y0 + $core_y1) / 2}]]
  }
  set points [lmap point $points {
    set free [free_point {*}$point $blocked [list $core_x0 $core_y0 $core_x1 $core_y1]]
    if {$free eq {}} continue
    set free
  }]
  if {[llength $points] * $group_area >= $spare_share * $cell_area} {
    break
  }
  if {$width / $columns >= $height / $rows} {
    incr columns
  } else {
    incr rows
  }
}

# GROUPS
# The tie net is named apart from the tie cell, because a Verilog reader refuses
# a net and an instance of one name. Supply pins are joined here, since
# global_connect skips dont_touch cells.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm clk_core] getNet]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set group 0
foreach point $points {
  lassign $point x y
  set prefix [format "spare_%02d" $group]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set cells [list tie $spare_tie flop_0 $spare_flop flop_1 $spare_flop]
  set index 0
  foreach gate $spare_gates {
    lappend cells [string tolower [regsub {x\d+$} $gate ""]]_$index $gate
    incr index
  }
  set offset 0.0
  set line 0
  foreach {suffix cell} $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] eq "POWER"} {
        $iterm connect $power
        continue
      } elseif {[$iterm getSigType] eq "GROUND"} {
        $iterm connect $ground
        continue
      }
      if {$cell eq $spare_tie} {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      } elseif {$cell eq $spare_flop} {
        switch $pin {
          CLK { $iterm connect $clock }
          SE { $iterm connect $scan_enable }
          D { $iterm connect $tie_net }
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$cell ne $spare_flop} {
      $inst setDoNotTouch 1
    }
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round(($y + 0.27 * $line) * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + double([$master getWidth]) / $dbu}]
    if {$offset > 4.0} {
      set offset 0.0
      incr line
    }
  }
  $tie_net setDoNotTouch 1
  incr group
}
puts [format "spares: %d groups of %.2f um2, %.1f%% of %.0f um2 of cells, grid %d x %d plus %d above bank 0" \
  $group $group_area [expr {100.0 * $group * $group_area / $cell_area}] $cell_area $columns $rows $north_columns]
