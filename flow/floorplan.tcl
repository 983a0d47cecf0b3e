set input_db ""
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# AREA
# Flops are counted at their scan twin's area, since they are swapped below,
# and spares add 2% of the cell area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN} $name SDFH twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set spare_area [expr {0.02 * $cell_area}]
set core_area [expr {($cell_area + $spare_area + $macro_area) / 0.54}]
puts [format "area: cells with scan %.0f um2, spares %.0f um2, macros %.0f um2, core %.0f um2" \
  $cell_area $spare_area $macro_area $core_area]

# OUTLINE
# The height is fixed by the top's column of banks (at most about 78 um). Edges
# sit on multiples of 2.16 um, where rows (0.27) and M4 tracks (0.048) coincide,
# and the width is rounded up to 0.432 um, a multiple of the site and of M5.
set margin 1.08
set core_height 75.6
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
puts [format "die: %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# MACROS
# The position regfiles stand in two facing columns at the east end with the
# loop datapath between them; the limit SRAMs form a second facing pair west of
# them. Every macro has its pins on its west edge, so the western macro of each
# pair is mirrored (MY) to face east.
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  return $found
}
set regfiles [macros_of $block fakeregfile_128x64]
set srams [macros_of $block fakeram7_256x32]
if {[llength $regfiles] != 4 || [llength $srams] != 2} {
  error "expected 4 regfiles and 2 SRAMs, found [llength $regfiles] and [llength $srams]"
}

set regfile_master [[lindex $regfiles 0] getMaster]
set macro_width [expr {double([$regfile_master getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile_master getHeight]) / $dbu}]
set regfile_channel 18.0
set sram_channel 12.0
set back_gap 4.0
set stack_gap 0.96
set core_east [expr {$margin + $core_width}]
set bottom [expr {$margin + 0.024}]

set regfile_east_x [expr {$core_east - $macro_width}]
set regfile_west_x [expr {$regfile_east_x - $regfile_channel - $macro_width}]
set sram_east_x [expr {$regfile_west_x - $back_gap - $macro_width}]
set sram_west_x [expr {$sram_east_x - $sram_channel - $macro_width}]
set upper [expr {$bottom + $regfile_height + $stack_gap}]

# regfile banks 0 and 1 in the west column, 2 and 3 in the east
place_macro -macro_name [[lindex $regfiles 0] getName] -location [list $regfile_west_x $bottom] -orientation MY
place_macro -macro_name [[lindex $regfiles 1] getName] -location [list $regfile_west_x $upper] -orientation MY
place_macro -macro_name [[lindex $regfiles 2] getName] -location [list $regfile_east_x $bottom] -orientation R0
place_macro -macro_name [[lindex $regfiles 3] getName] -location [list $regfile_east_x $upper] -orientation R0
place_macro -macro_name [[lindex $srams 0] getName] -location [list $sram_west_x $bottom] -orientation MY
place_macro -macro_name [[lindex $srams 1] getName] -location [list $sram_east_x $bottom] -orientation R0
foreach inst [concat $regfiles $srams] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2

# PINS
suppress_message PPL 70
source flow/apc_bank/pins.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# MACRO CHECK
# Every macro must lie in the core, on the manufacturing grid, and clear of the
# others.
set grid [expr {round([$tech getManufacturingGrid])}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  set core_box [$block getCoreArea]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro [$inst getName] is outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}

write_db $stage_dir/2_floorplan.odb
