set input_db ""
source flow/apc_top/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Instances of one master, in the order of their names (bank 0 and port 0 first).
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# AREA
# Flops are counted at their scan twin's area, since they are swapped below.
# Spares add 3% of the cell area, and each bank counts with its outline.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set spare_area [expr {0.03 * $cell_area}]
set core_area [expr {($cell_area + $spare_area + $macro_area) / 0.52}]
puts [format "area: %d cells, with scan %.0f um2, spares %.0f um2, macros %.0f um2, core %.0f um2" \
  $cell_count $cell_area $spare_area $macro_area $core_area]

set banks [instances_of apc_bank]
set maps [instances_of fakeram7_256x32]
if {[llength $banks] != 4 || [llength $maps] != 8} {
  error "expected 4 banks and 8 map SRAMs, found [llength $banks] and [llength $maps]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set map_height [um [[[lindex $maps 0] getMaster] getHeight]]

# OUTLINE
# The core is 1.6 times as tall as it is wide, and at least as tall as the bank
# column below the fuse keep-out. Edges sit on multiples of 2.16 um, where rows
# (0.27) and M4 tracks (0.048) coincide, and the width is a multiple of 0.432 um.
set margin 1.08
set keep_out 30.0
set channel 5.0
set column_height [expr {$keep_out - $margin + 4 * $bank_height + 3 * $channel + 2.0}]
set core_height [expr {max(sqrt($core_area * 1.6), $column_height)}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
puts [format "die: %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" $die_width $die_height \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# FUSE KEEP-OUT
# The chip's fuse bank takes the northeast corner: no rows or cells, and no
# routing on M1 to M4.
set keep_box [list [expr {$die_width - $keep_out}] [expr {$die_height - $keep_out}] $die_width $die_height]
set keep_dbu [lmap value $keep_box {dbu $value}]
odb::dbBlockage_create $block {*}$keep_dbu
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keep_dbu
}
puts [format "keep-out: %.3f %.3f to %.3f %.3f" {*}$keep_box]

# BANKS
# One column against the east edge, bank 0 at the north just below the
# keep-out, with plain channels between them. Each bank keeps its pins on its
# west edge, facing the spine. Origins sit on the M4 track pitch so that the
# bank's pins stay on the top's tracks.
set track 0.048
set bank_x [expr {floor(($core_x1 - $bank_width) / $track) * $track}]
set bank_pitch [expr {ceil(($bank_height + $channel) / $track) * $track}]
set bank_top [expr {floor(($die_height - $keep_out) / $track) * $track}]
set index 0
foreach bank $banks {
  set y [expr {floor(($bank_top - $bank_height - $index * $bank_pitch) / $track + 1e-6) * $track}]
  place_macro -macro_name [$bank getName] -location [list $bank_x $y] -orientation R0
  incr index
}

# The channels between banks take no cells. Their rows would be too short to
# reach, and the bank pins need the space for access.
for {set index 0} {$index < 3} {incr index} {
  set north_y [expr {floor(($bank_top - $bank_height - $index * $bank_pitch) / $track + 1e-6) * $track}]
  set south_y [expr {$north_y - $bank_pitch + $bank_height}]
  odb::dbBlockage_create $block [dbu [expr {$bank_x - 2.0}]] [dbu $south_y] [dbu $core_x1] [dbu $north_y]
}

# MAP SRAMS
# One per port slice, port 0 at the north. Each stands near the west edge and
# is mirrored so that its pins face east, toward the port's logic. The venue
# pins pass over it on M6.
set slice_height [expr {$core_height / 8}]
set map_x [expr {ceil(($core_x0 + 2.16) / $track) * $track}]
set index 0
foreach map $maps {
  set center [expr {$core_y1 - ($index + 0.5) * $slice_height}]
  set y [expr {round(($center - $map_height / 2) / $track) * $track}]
  place_macro -macro_name [$map getName] -location [list $map_x $y] -orientation MY
  incr index
}

foreach inst [concat $banks $maps] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}

# ROWS AND TAPS
# The row cutter leaves rows under placement blockages, so rows that reach into
# the keep-out or a bank channel, with a halo of 2 um, end short of it here.
# Each of these blockages reaches the core's east edge.
set halo 2.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[um [$row_box yMax]] <= [um [$box yMin]] - $halo || [um [$row_box yMin]] >= [um [$box yMax]] + $halo ||
        [um [$row_box xMax]] <= [um [$box xMin]] - $halo} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {int(([$box xMin] - [dbu $halo] - $origin_x) / $site_width)}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
    }
  }
}

# Slivers of row between a map SRAM and the west edge are dropped.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 2.0

# PINS
suppress_message PPL 70
source flow/apc_top/pins.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

write_db $stage_dir/2_floorplan.odb
