# PORT BUFFERS
# Sign-off wants a buffer between each port and the logic behind it. Each input
# that meets logic gets a BUFx2 and each output a BUFx4 before global
# placement, on the free sites nearest its pin, and stays there while the
# placer builds around it. Left to the placer, the buffers ended 154 um from
# their pins on average. In top-route-4 they were added after routing, on 338 ports, and two
# verdict outputs driven by an INVx1 broke the slew limit before that. The
# clock ports feed the tree's own buffers and are left alone.
#
# An output port keeps its net, whose name is the port's, and the logic moves
# to a new net that the buffer drives from: a written netlist then never
# assigns a port to itself, and the names need no repair later.
proc port_buffer_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
# The port that a port buffer serves.
proc port_buffer_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
      return [lindex [$net getBTerms] 0]
    }
  }
  error "port buffer [$inst getName] has no port"
}

set power [$block findNet VDD]
set ground [$block findNet VSS]
set port_buffer_names {}
set port_index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core clk_cfg}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![port_buffer_is_buffer [$iterm getInst]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name port_buffer_$port_index
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  foreach iterm [$buffer getITerms] {
    switch [$iterm getSigType] {
      POWER { $iterm connect $power }
      GROUND { $iterm connect $ground }
    }
  }
  lappend port_buffer_names $name
  incr port_index
}
puts "ports: $port_index port buffers"

# PLACEMENT AT THE PINS
# Each buffer goes on the row nearest its pin, on the free site nearest the
# pin, stepping along the row and then to the next rows until it fits beside
# the cells already placed (taps, end caps and macros).
set port_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend port_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set port_rows [lsort -integer -index 0 $port_rows]
set port_taken [dict create]
proc port_row_take {row_y x0 x1} {
  global port_taken
  dict lappend port_taken $row_y [list $x0 $x1]
}
proc port_row_free {row_y x0 x1} {
  global port_taken
  if {![dict exists $port_taken $row_y]} {
    return 1
  }
  foreach span [dict get $port_taken $row_y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  foreach row $port_rows {
    set row_y [lindex $row 0]
    if {$row_y < [$box yMax] && $row_y + $row_height > [$box yMin]} {
      port_row_take $row_y [$box xMin] [$box xMax]
    }
  }
}
foreach name $port_buffer_names {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set box [[port_buffer_port $inst] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set rows_by_distance [lsort -real -index 0 [lmap row $port_rows {
    list [expr {abs([lindex $row 0] + $row_height / 2.0 - $pin_y)}] $row
  }]]
  set placed 0
  foreach entry [lrange $rows_by_distance 0 39] {
    lassign [lindex $entry 1] row_y row_x0 row_x1 site orient
    set x [expr {min(max($pin_x - $width / 2, $row_x0), $row_x1 - $width)}]
    set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
          continue
        }
        if {[port_row_free $row_y $candidate [expr {$candidate + $width}]]} {
          $inst setOrient $orient
          $inst setLocation $candidate $row_y
          $inst setPlacementStatus LOCKED
          port_row_take $row_y $candidate [expr {$candidate + $width}]
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    error "port buffer $name found no free site near its pin"
  }
}
# An output port's net must carry the port's name, or a written netlist
# assigns the port to itself. Where synthesis named it otherwise, the port's
# net takes the port's name and the net that held it takes the old name.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set named [$block findNet [$bterm getName]]
  set old_name [$net getName]
  if {$named ne "NULL"} {
    $named rename ${old_name}_port_swap
  }
  $net rename [$bterm getName]
  if {$named ne "NULL"} {
    $named rename $old_name
  }
  incr renamed
}
puts "ports: $renamed output port nets renamed"
set misnamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT" && [$net getName] ne [$bterm getName]} {
    incr misnamed
  }
}
if {$misnamed} {
  error "$misnamed output ports on a net of another name"
}

# Distance of each port buffer from its pin, once placed.
proc port_buffer_report {block names} {
  set dbu [$block getDbUnitsPerMicron]
  set worst 0.0
  set total 0.0
  set worst_name ""
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "port buffer $name is gone"
    }
    set bterm [port_buffer_port $inst]
    set box [$bterm getBBox]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
    set total [expr {$total + $distance}]
    if {$distance > $worst} {
      set worst $distance
      set worst_name [$inst getName]
    }
  }
  puts [format "ports: %d port buffers, %.1f um from their pins on average, at most %.1f um (%s)" \
    [llength $names] [expr {$total / max(1, [llength $names])}] $worst $worst_name]
}
