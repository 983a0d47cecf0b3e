# BANK INPUT MARGIN
# Flat timing charges a path into a bank about 40 ps more than the top's own
# timing through the bank's view: the derate on the top's whole insertion and
# the bank clock balance (specification, 900 MHz grade). The repairs see that
# as setup uncertainty at the banks' clock pins, so they keep it on every path
# into a bank. The sign-off constraints do not carry it.
set_clock_uncertainty -setup [expr {35 + 40}] [get_pins {u_bank*/clk_core}]
