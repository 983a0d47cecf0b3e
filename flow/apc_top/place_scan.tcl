set input_db 3_3_place_gp.odb
source flow/apc_top/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M2-M7

# TIE CELLS
# Synthesis drives every constant of one value from a single tie cell, which
# would span the die. Each load gets a tie cell of its own beside it.
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# SPARES AND CHAINS
source flow/apc_top/spares.tcl
source flow/apc_top/scan_stitch.tcl

estimate_parasitics -placement
source flow/apc_top/report.tcl
write_db $stage_dir/3_4_place_scan.odb
