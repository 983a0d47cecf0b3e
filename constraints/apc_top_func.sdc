# GRADE
# The 850 MHz grade: clk_core at 1176 ps and clk_cfg, divided by two, at 2352 ps. The functional
# constraints themselves are common to both grades.
set apc_core_period 1176
set apc_cfg_period 2352
source constraints/apc_top_func_body.sdc
