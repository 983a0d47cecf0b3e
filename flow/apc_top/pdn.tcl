set input_db 2_floorplan.odb
source flow/apc_top/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/apc_top/grid_rules.tcl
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

# STATIC IR ESTIMATE
# Both rails, loaded with the macros' power, must stay under 1.6% (the
# top's limit is 2%; the top's own cells, 6.4 mW, are not placed yet).
source flow/apc_top/grid_ir.tcl
grid_ir_estimate $block $stage_dir 1.6

write_db $stage_dir/3_pdn.odb
