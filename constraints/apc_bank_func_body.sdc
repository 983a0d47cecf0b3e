# Functional mode of the bank at either speed grade. The grade's file sets apc_core_period (ps)
# and sources this one (specification, Clocks and Timing budgets).

# CLOCKS
create_clock -name clk_core -period $apc_core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# SCAN CONTROLS
# Scan is idle in functional operation, so both controls are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/apc_bank_common.sdc

# PORT BUDGETS
# Each budget is the top's register beyond the pin and a lane of up to 400 um.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# requests and credits from the port slices
set_input_delay {*}$core -max 400 [get_ports {rq_valid* rq_data* rs_credit*}]
set_input_delay {*}$core -min 0 [get_ports {rq_valid* rq_data* rs_credit*}]
set_output_delay {*}$core -max 400 [get_ports cr_pop*]
set_output_delay {*}$core -min 0 [get_ports cr_pop*]

# verdicts to the port slices
set_output_delay {*}$core -max 400 [get_ports {rs_valid rs_data*}]
set_output_delay {*}$core -min 0 [get_ports {rs_valid rs_data*}]

# config bus from the bridge
set_input_delay {*}$core -max 400 [get_ports {cf_req cf_write cf_addr* cf_wdata* cf_clear}]
set_input_delay {*}$core -min 0 [get_ports {cf_req cf_write cf_addr* cf_wdata* cf_clear}]
set_output_delay {*}$core -max 400 [get_ports {cf_ack cf_rdata* cf_busy}]
set_output_delay {*}$core -min 0 [get_ports {cf_ack cf_rdata* cf_busy}]

# reset from the top's synchronizer
set_input_delay {*}$core -max 400 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# scan
set_input_delay {*}$core -max 400 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
