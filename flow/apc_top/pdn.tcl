set input_db 2_floorplan.odb
source flow/apc_top/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rails and M5 and M6 strap the top's own rows. M7 carries
# the supply from M6 to the M8 and M9 mesh over the whole die, whose M9 straps
# are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays above M6 break the cut spacing rules, so the
# cut pitch is set for each of these layer pairs.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# Each bank's supply pins are its M6 straps. The core grid's M7 straps cross
# them, so the bank grid only adds the vias.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells apc_bank -grid_over_boundary
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# MAP SRAM GRID
# The SRAMs' supply pins are M4 bars across each macro; the core grid's M5
# straps run over them and drop vias onto the bars.
define_pdn_grid -name maps -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid maps -layers {M4 M5}

pdngen

# SUPPLY CHECKS
# Every supply pin must be on its net, each net must reach every instance from
# the M9 pins, and the fuse keep-out must stay free below M5.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins]} {
  error "[llength $open_pins] supply pins unconnected, first [lindex $open_pins 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

set keep_out {}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M1"} {
    set keep_out [$obstruction getBBox]
  }
}
set intruders 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > 4} {
        continue
      }
      if {[$wire xMax] > [$keep_out xMin] && [$wire xMin] < [$keep_out xMax] &&
          [$wire yMax] > [$keep_out yMin] && [$wire yMin] < [$keep_out yMax]} {
        incr intruders
      }
    }
  }
}
if {$intruders} {
  error "$intruders supply shapes below M5 in the fuse keep-out"
}

write_db $stage_dir/3_pdn.odb
