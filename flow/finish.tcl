set input_db 5_route_repair.odb
set clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]

# FILL
# Every row gap is filled, and the taps stay. The filler of each threshold
# voltage is offered, since a gap takes the implant of its neighbours. Decaps
# are left out, because their M1 shapes can break spacing to wires that are
# already routed.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose

# SUPPLY PINS
# global_connect skips the dont_touch spares, whose pins the spare script joins
# itself, so every supply pin is checked here.
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins unconnected"
}

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def

# GDS
# The stream uses the platform's layer map, with the LEF paths of its
# technology file counted from the DEF's folder. The memories have no layout
# and stay empty cells (GDS_ALLOW_EMPTY), which sign-off reads as black boxes.
set layout_tech $stage_dir/klayout.lyt
exec python3 $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $layout_tech \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $stage_dir
exec klayout -zz -rd design_name=$design -rd in_def=$stage_dir/6_final.def \
  -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd layer_map= \
  -rd out_file=$stage_dir/6_final.gds -rd tech_file=$layout_tech \
  -rm $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# TIMING ON EXTRACTED PARASITICS
# extract_parasitics alone leaves the timer without wire loads, so the
# parasitics go through a SPEF, read for each corner, since one read serves the
# first corner only.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_final.spef
}
report_clock_skew -digits 1
source flow/report.tcl
