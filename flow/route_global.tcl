set input_db 4_cts.odb
set clock_tree_built 1
source flow/load.tcl

file mkdir $stage_dir/reports
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 30 -congestion_report_file $stage_dir/reports/congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# Hold is repaired again on the routed wires with 12 ps of margin, derived in
# the specification's timing budgets from the spread of this estimate against
# extraction and the flat timing with the top.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 80 -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 12 -setup_margin 80 -max_buffer_percent 40
set_dont_use [get_lib_cells $hold_cells]
global_connect

# LEGALIZATION
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_skew -digits 1
source flow/report.tcl
write_guides $stage_dir/route.guide
write_db $stage_dir/5_route_global.odb
