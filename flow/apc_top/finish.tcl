set input_db 5_route_repair.odb
set clock_tree_built 1
source flow/apc_top/load.tcl

# FILL
# Every row gap is filled, and the taps stay. Each threshold needs fill of its
# own flavor beside it. Decaps are left out, because their M1 shapes can break
# spacing to wires that are already routed.
filler_placement [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def

# GDS
# The stream uses the platform's layer map, with the LEF paths of its
# technology file counted from the DEF's folder. The map SRAMs have no layout
# and stay empty cells, which sign-off reads as black boxes. The bank's own
# layout is merged once the bank flow has streamed it; until then the bank
# stays an empty cell too.
set layouts $::env(GDS_FILES)
if {[file exists $::env(TOP_BANK_GDS)]} {
  lappend layouts $::env(TOP_BANK_GDS)
} else {
  set ::env(GDS_ALLOW_EMPTY) "fake.*|apc_bank"
}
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

# TIMING ON EXTRACTED PARASITICS
# extract_parasitics alone leaves the timer without wire loads, so the
# parasitics go through a SPEF, read for each corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_final.spef
}
source flow/apc_top/clock_report.tcl
source flow/apc_top/report.tcl
