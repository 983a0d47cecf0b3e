set input_db 4_cts.odb
set clock_tree_built 1
source flow/apc_top/load.tcl
source flow/apc_top/bank_margin.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $stage_dir/reports

# LAYERS
# Signals use M2 to M7. The banks' abstracts block M1 to M6 over them, which
# leaves M7 alone there, and the fuse keep-out blocks M1 to M4.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3

# GLOBAL ROUTE
global_route -congestion_iterations 30 -congestion_report_file $stage_dir/reports/congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# Hold gets 18 ps of margin, derived in the specification's timing budgets
# from the spread of this estimate against extraction. In
# top-route-4 the legalization after the repair took the worst hold from the
# repair's +10 ps to +1.6 ps, so the repair runs again on the legalized
# placement, and the worst hold on the final estimate is reported.
estimate_parasitics -global_routing
source flow/apc_top/clock_report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold gets the same delay cells as at the clock tree stage. Paths into the
# banks take the common margin (see flow/apc_top/cts.tcl). Shift paths
# between two flops on one clock net share their clock up to the net, and
# this estimate reads them within a few picoseconds of extraction, so they
# are held out of the common margin and repaired afterwards to their own
# (specification, repair margins).
set same_net {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  set source [$driver getInst]
  if {[string match SDFH* [[$source getMaster] getName]]
      && [[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    lappend same_net [get_pins [$inst getName]/SI]
  }
}
puts "route_global: [llength $same_net] shift paths within one clock net"
set_false_path -hold -to $same_net
foreach pass {1 2} {
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin 18 -setup_margin 10 -max_buffer_percent 30
  set_dont_use [get_lib_cells $hold_cells]
  global_connect

  # LEGALIZATION
  global_route -start_incremental
  detailed_placement -max_displacement {120 90}
  global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repair_$pass.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
  report_worst_slack -min -digits 1
}

unset_path_exceptions -hold -to $same_net
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 9 -setup_margin 10 -max_buffer_percent 30
set_dont_use [get_lib_cells $hold_cells]
global_connect
global_route -start_incremental
detailed_placement -max_displacement {120 90}
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repair_shift.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

# SETUP AFTER THE HOLD REPAIR
# The hold buffers and the legalization left a bank output to a port's clock
# gate enable at -11.1 ps on the global routes in a trial of this stage, so
# setup is repaired once more on the legalized placement, and legalized.
repair_timing -setup -setup_margin 10 -repair_tns 100
global_route -start_incremental
detailed_placement -max_displacement {120 90}
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repair_setup.rpt
check_placement -verbose

# M7 OVER THE BANKS
source flow/apc_top/m7_use.tcl
write_guides $stage_dir/reports/route.guide
m7_use_over_banks $block $stage_dir/reports/route.guide

estimate_parasitics -global_routing
source flow/apc_top/clock_report.tcl
source flow/apc_top/report.tcl
write_db $stage_dir/5_route_global.odb
