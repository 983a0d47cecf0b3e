set corner $::env(BANK_CORNER)
source $::env(BANK_VARS)
set stage_dir $::env(BANK_DIR)
set view_dir $stage_dir/views

# LIBRARIES
# Only this session's corner is loaded. With several, every view gets the slow
# corner's clock-to-output, which hides hold at the top.
source $::env(PLATFORM_TCL)
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
define_corners $corner
foreach lib [dict get $libraries $corner] {
  read_liberty -corner $corner $lib
}

# DESIGN
read_db $stage_dir/6_final.odb

# CONSTRAINTS
# The functional constraints are read without their driving cells, because
# write_timing_model would count the clock port's driver (about 25 ps) into
# every arc, and an input's driver into its setup and hold. The scan controls
# stay free, so the view also has the arcs of shift mode.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# PARASITICS
# The final stage extracts the routed database into this SPEF.
read_spef $stage_dir/6_final.spef
report_clock_skew -digits 1
report_clock_latency -digits 1

# VIEWS
write_timing_model -library_name apc_bank_$corner -cell_name apc_bank $view_dir/apc_bank_$corner.lib

# The view asks the top for sharp edges on the scan inputs.
source flow/scan_input_slew.tcl
scan_input_slew::apply $view_dir/apc_bank_$corner.lib

# The abstract is written last, so that the make target is the newest view.
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/apc_bank.lef
}
