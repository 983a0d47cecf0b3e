set input_db 3_pdn.odb
source flow/apc_top/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M2-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

write_db $stage_dir/3_3_place_gp.odb
