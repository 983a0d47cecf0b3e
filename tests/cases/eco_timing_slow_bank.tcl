# Bank change with a slow accept term, for the self-test of
# eco/apc_bank/timing.tcl, which sources this file after the constraints and
# parasitics. The driver of eco_accepted is made ten times slower at the late
# corner, so that the old-value selects and the accept net miss setup at SS.
set driver [get_cells -of_objects [get_pins -of_objects [get_nets eco_accepted] -filter "direction == output"]]
set_timing_derate -cell_delay -late 10.0 $driver
