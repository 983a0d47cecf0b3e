set input_db 6_final.odb
set clock_tree_built 1
source flow/apc_top/load.tcl

# EXTRACTION
# As the base's finish stage: the platform's rules, one SPEF for both corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/6_final.spef
