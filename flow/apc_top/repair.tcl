set input_db 5_route.odb
set clock_tree_built 1
source flow/apc_top/load.tcl
source flow/apc_top/bank_margin.tcl
# The top repairs setup only below 0, to a margin of 5 ps.
set repair_setup_below 0
set repair_setup_margin 5
# The bank feeds are balanced against the register tree on the extracted
# wires before the repair (flow/apc_top/clock_balance.tcl).
source flow/apc_top/clock_balance.tcl
source flow/post_route_repair.tcl
