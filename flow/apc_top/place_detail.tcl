set input_db 3_4_place_scan.odb
source flow/apc_top/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 120
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
# Repair can drop a buffer on the straight line across a bank, which is far
# from any row, so legalization may move a cell as far as half a bank.
detailed_placement -max_displacement {120 90}
optimize_mirroring
check_placement -verbose

source flow/apc_top/report.tcl
write_db $stage_dir/3_place.odb
