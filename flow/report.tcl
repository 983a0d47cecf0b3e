# CONSTRAINT CHECKS
# The calling stage sets the parasitics that the report reads.
# An endpoint without a constraint would pass unseen, so it stops the stage.
# check_setup misses an output port without an output delay, which the report
# of unconstrained paths shows.
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops \
    -generated_clocks
}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "check_setup found unconstrained or unclocked items"
}
with_output_to_variable unconstrained {
  report_checks -unconstrained -path_group unconstrained -format end -group_path_count 100000
}
set open_outputs [regexp -all -inline -line {^\S+(?= \(output\))} $unconstrained]
if {[llength $open_outputs]} {
  error "outputs without a constraint: $open_outputs"
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1

# B STEPPING RESERVE
# The booking selects must keep 80 ps of setup slack at SS for the clamp.
report_checks -path_delay max -scenes slow -through [get_nets {u_check.select_*}] -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
