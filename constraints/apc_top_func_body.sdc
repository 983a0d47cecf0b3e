# Functional mode of the top at either speed grade. The grade's file sets apc_core_period and
# apc_cfg_period (ps) and sources this one (specification, Clocks and Timing budgets).

# CLOCKS
create_clock -name clk_core -period $apc_core_period [get_ports clk_core]

# clk_cfg is clk_core divided by two outside the block, with rising edges aligned, so both are
# created on their own pins with one waveform origin and every cfg/core path is timed as synchronous.
create_clock -name clk_cfg -period $apc_cfg_period -waveform [list 0 $apc_core_period] [get_ports clk_cfg]

set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# SCAN CONTROLS
# Scan is idle in functional operation, so both controls are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

source constraints/apc_top_common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# venue events, from the parsers that abut the block
set_input_delay {*}$core -max 530 [get_ports {ev_valid* ev_data*}]
set_input_delay {*}$core -min 0 [get_ports {ev_valid* ev_data*}]
set_output_delay {*}$core -max 470 [get_ports ev_ready*]
set_output_delay {*}$core -min 0 [get_ports ev_ready*]

# verdicts
set_output_delay {*}$core -max 470 [get_ports {vd_valid* vd_data*}]
set_output_delay {*}$core -min 0 [get_ports {vd_valid* vd_data*}]

# AXI4-Lite, across the die on clk_cfg
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
  s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
  s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$cfg -max 1150 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max 1150 $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs

# scan, chain 0 on clk_cfg and the others on clk_core
set_input_delay {*}$cfg -max 530 [get_ports {scan_in[0]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$cfg -max 470 [get_ports {scan_out[0]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [delete_from_list [get_ports {scan_en test_mode scan_in*}] [get_ports {scan_in[0]}]]
set core_scan_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[0]}]]
set_input_delay {*}$core -max 530 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 470 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# RESETS
# Each reset pin asserts asynchronously into its domain's synchronizer and, through the ready
# gating, straight to the ready outputs. It is bounded to one period of its own clock from the pin,
# with clock latency left out, instead of being timed against a clock edge.
set_max_delay -ignore_clock_latency $apc_core_period -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $apc_cfg_period -from [get_ports rst_cfg_n]

# An asynchronous pin has no hold relation to either clock. The synchronizers take care of release.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
