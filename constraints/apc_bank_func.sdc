# GRADE
# The 850 MHz grade: clk_core at 1176 ps. The functional constraints themselves are common to
# both grades.
set apc_core_period 1176
source constraints/apc_bank_func_body.sdc
