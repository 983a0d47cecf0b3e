# GRADE
# The 900 MHz grade: clk_core at 1111 ps. The functional constraints themselves are common to
# both grades.
set apc_core_period 1111
source constraints/apc_bank_func_body.sdc
