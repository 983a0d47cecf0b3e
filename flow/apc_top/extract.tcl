set input_db 5_route.odb
set clock_tree_built 1
source flow/apc_top/load.tcl

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the repair reads its SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/5_route.spef
