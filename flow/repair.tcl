set input_db 5_route.odb
set input_spef $::env(BANK_DIR)/5_route.spef
set clock_tree_built 1
source flow/load.tcl

# The bank keeps 80 ps of setup at SS for the B stepping's change 1 (the
# specification's reserve, judged by make check-reserves on the booking select
# paths). The estimate's 80 ps margin at the clock tree and global route left
# select_new_buy at 79.3 ps on the extracted wires in clean-6, so the repair
# takes every path under 80 ps back to it.
set repair_setup_below 80
set repair_setup_margin 80
source flow/post_route_repair.tcl
