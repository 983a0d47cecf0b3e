set input_db 3_place_global.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

# REPAIR
# Setup is repaired to 80 ps of slack, which the B stepping's clamp in the
# bank loop needs on the booking select path for one more gate and its wire.
repair_design
repair_timing -setup -setup_margin 80 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
write_db $stage_dir/3_place.odb
