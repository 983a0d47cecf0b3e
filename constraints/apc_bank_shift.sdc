# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# SCAN CONTROLS
# Shift mode: the chains are enabled and every reset is taken from the pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/apc_bank_common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# every port at 40% of the shift period
set_input_delay {*}$core -max 4000 [delete_from_list [all_inputs] [get_ports clk_core]]
set_input_delay {*}$core -min 0 [delete_from_list [all_inputs] [get_ports clk_core]]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
