# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]

# Both shift clocks run at 10 ns with aligned edges, so cfg/core paths stay synchronous.
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# SCAN CONTROLS
# Shift mode: the chains are enabled and every reset is taken from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/apc_top_common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# every port at 40% of the shift period, on the clock of the logic behind it
set cfg_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
  s_axi_arvalid s_axi_araddr* s_axi_rready scan_in[0]}]
set cfg_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
  s_axi_rdata* s_axi_rresp* scan_out[0]}]
set core_inputs [delete_from_list [all_inputs] [concat $cfg_inputs [get_ports {clk_core clk_cfg rst_core_n rst_cfg_n}]]]
set core_outputs [delete_from_list [all_outputs] $cfg_outputs]
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RESETS
# In shift mode each reset pin drives its domain's registers through the test bypass. It stays
# asynchronous to the shift clocks, so it is bounded from the pin instead of being timed against a
# clock edge, to the 6 ns that the 40% output budget leaves of the period.
set_max_delay -ignore_clock_latency 6000 -from [get_ports {rst_core_n rst_cfg_n}]

# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
