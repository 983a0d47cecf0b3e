set input_db 5_route.odb
set clock_tree_built 1
source flow/load.tcl

# DATABASE AND DEF
# The routed change already holds the base's fill, so no cell is placed here.
# Both files are written before extraction, which drops the router's patches.
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def

# GDS
# As the base's final stage streams it: the platform's layer map, with the LEF
# paths of its technology file counted from the DEF's folder, and the memories
# as empty cells.
set layout_tech $stage_dir/klayout.lyt
exec python3 $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $layout_tech \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $stage_dir
exec klayout -zz -rd design_name=$design -rd in_def=$stage_dir/6_final.def \
  -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd layer_map= \
  -rd out_file=$stage_dir/6_final.gds -rd tech_file=$layout_tech \
  -rm $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# PARASITICS
# The SPEF goes last, since the make rule takes it as the sign of a finished
# stage.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/6_final.spef.part
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_final.spef.part
}
report_clock_skew -digits 1
source flow/report.tcl
file rename -force $stage_dir/6_final.spef.part $stage_dir/6_final.spef
