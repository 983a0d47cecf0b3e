set input_db 3_pdn.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M6 -clock M2-M6

# PORT BUFFERS
buffer_ports

# FANOUT TREES
# Buffering by gain before placement gives scan_en and the resets a tree that
# the placer then spreads over their loads. Repair after placement alone strings
# such nets into chains of several hundred ps.
repair_design -pre_placement

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60

# TIE CELLS
# Synthesis drives every constant from one tie cell, so each load gets its own
# beside it.
repair_tie_fanout [join $::env(TIELO_CELL_AND_PORT) /]
repair_tie_fanout [join $::env(TIEHI_CELL_AND_PORT) /]

# SPARES AND CHAINS
source flow/spares.tcl
source flow/scan_stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

source flow/report.tcl
write_db $stage_dir/3_place_global.odb
