# GRADE
# The 900 MHz grade: clk_core at 1111 ps and clk_cfg, divided by two, at 2222 ps. The functional
# constraints themselves are common to both grades.
set apc_core_period 1111
set apc_cfg_period 2222
source constraints/apc_top_func_body.sdc
