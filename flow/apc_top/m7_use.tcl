# M7 OVER THE BANKS
# The banks block M1 to M6, so signals cross them on M7 alone, beside the M7
# supply straps. For each bank, the M7 track length over it is counted from
# the M7 tracks, less those that the supply straps cover with their spacing,
# and the length the global router's guides take on M7 over it is compared.
# The guides are read from the file that write_guides wrote.
proc m7_use_over_banks {block guide_file} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer M7]
  set pitch [$layer getPitch]
  set spacing [$layer getSpacing]
  set dbu [$block getDbUnitsPerMicron]
  set worst 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "apc_bank"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    # Supply straps on M7 run across the bank; each covers its width and one
    # spacing on each side.
    set covered 0
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
            continue
          }
          if {[$wire xMax] <= $x0 || [$wire xMin] >= $x1 || [$wire yMax] <= $y0 || [$wire yMin] >= $y1} {
            continue
          }
          set covered [expr {$covered + min([$wire xMax], $x1) - max([$wire xMin], $x0) + 2 * $spacing}]
        }
      }
    }
    set tracks [expr {($x1 - $x0 - $covered) / double($pitch)}]
    set available [expr {$tracks * ($y1 - $y0)}]
    set used 0
    set nets 0
    set guides [open $guide_file]
    set on_bank 0
    while {[gets $guides line] >= 0} {
      set fields [split [string trim $line]]
      if {[llength $fields] == 1 && $fields ni {( )}} {
        incr nets $on_bank
        set on_bank 0
        continue
      }
      if {[llength $fields] != 5} {
        continue
      }
      lassign $fields gx0 gy0 gx1 gy1 guide_layer
      if {$guide_layer ne "M7" || $gx1 <= $x0 || $gx0 >= $x1 || $gy1 <= $y0 || $gy0 >= $y1} {
        continue
      }
      set used [expr {$used + min($gy1, $y1) - max($gy0, $y0)}]
      set on_bank 1
    }
    incr nets $on_bank
    close $guides
    set share [expr {100.0 * $used / $available}]
    set worst [expr {max($worst, $share)}]
    puts [format "m7: %s %.0f free M7 tracks of %.0f, guides of %d nets take %.1f%% of their length" \
      [$inst getName] $tracks [expr {($x1 - $x0) / double($pitch)}] $nets $share]
  }
  return $worst
}
