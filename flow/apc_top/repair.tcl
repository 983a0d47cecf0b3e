set input_db 5_route.odb
set input_spef $::env(TOP_DIR)/5_route.spef
set clock_tree_built 1
source flow/apc_top/load.tcl
source flow/apc_top/bank_margin.tcl
# The top repairs setup below 10 ps, to 10 ps. Flat timing takes the port
# budgets' reference from the mean clock arrival over both levels' registers,
# which the banks' registers put 6.6 ps later at SS than the top's own mean in
# clean-18 (bank 0 8 ps earlier, banks 1 to 3 10 to 18 ps later), so a venue
# input keeps that much less there than in the top's own timing
# (ev_data[494]: -15.8 ps flat against -11.5 ps in sign-off at 900 MHz).
set repair_setup_below 10
set repair_setup_margin 10
# The bank feeds are balanced against the register tree on the extracted
# wires before the repair (flow/apc_top/clock_balance.tcl).
source flow/apc_top/clock_balance.tcl
source flow/post_route_repair.tcl
