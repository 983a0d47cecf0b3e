set input_db 5_route_global.odb
set clock_tree_built 1
source flow/load.tcl

file mkdir $stage_dir/reports
set_routing_layers -signal M2-M6 -clock M4-M6

# DETAILED ROUTE
detailed_route -droute_end_iter 64 \
  -output_drc $stage_dir/reports/route_drc.rpt -output_maze $stage_dir/reports/maze.log -verbose 1

# ANTENNAS
# The platform's technology LEF has no antenna rules, so check_antennas has
# nothing to judge and no diode is inserted.
check_antennas -report_file $stage_dir/reports/antennas.rpt

# VIOLATIONS
set violations 0
if {[file exists $stage_dir/reports/route_drc.rpt]} {
  set report [open $stage_dir/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "route: $violations violations left by the detailed router"

# The router's patches are dropped by extraction, so the database is written first.
write_db $stage_dir/5_route.odb
if {$violations} {
  error "detailed route left $violations violations"
}

# TIMING ON EXTRACTED PARASITICS
# extract_parasitics alone leaves the timer without wire loads, so the
# parasitics go through a SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/5_route.spef
read_spef $stage_dir/5_route.spef
report_clock_skew -digits 1
source flow/report.tcl
