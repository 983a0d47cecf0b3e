source $::env(TOP_VARS)
set design apc_top
set stage_dir $::env(TOP_DIR)

# GDS
# As the base's finish stage streams it: the platform's layer map, LEF paths
# counted from the DEF's folder, and the bank's own layout merged. The map
# SRAMs stay empty cells.
if {![file exists $::env(TOP_BANK_GDS)]} {
  error "eco: the bank's layout $::env(TOP_BANK_GDS) is missing"
}
set layouts [concat $::env(GDS_FILES) $::env(TOP_BANK_GDS)]
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) \
  [lsearch -all -inline -not -glob $::env(ADDITIONAL_LEFS) */apc_bank.lef] $::env(TOP_BANK_LEF)]
set layout_tech $stage_dir/klayout.lyt
exec python3 $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $layout_tech \
  --lef-files {*}[lmap lef $lefs {file normalize $lef}] --reference-dir $stage_dir
exec klayout -zz -rd design_name=$design -rd in_def=$stage_dir/6_final.def \
  -rd in_files=[join $layouts] -rd seal_file= -rd layer_map= \
  -rd out_file=$stage_dir/6_final.gds -rd tech_file=$layout_tech \
  -rm $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
