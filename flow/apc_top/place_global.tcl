set input_db 3_pdn.odb
source flow/apc_top/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M2-M7

# PORT BUFFERS
source flow/apc_top/port_buffers.tcl

# GLOBAL PLACEMENT
# The port buffers are locked on their sites meanwhile. The timing-driven
# placer's own repair would remove them, so its changes only weight the nets
# and are not kept; the placement stage repairs afterwards.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60
foreach name $port_buffer_names {
  [$block findInst $name] setPlacementStatus PLACED
}
port_buffer_report $block $port_buffer_names

write_db $stage_dir/3_3_place_gp.odb
