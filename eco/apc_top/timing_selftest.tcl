# Deliberate bad input for timing.tcl: the driver of the halt net is made
# ten times slower at the late corner, which must fail the reserve of all
# eight ports.
set driver [get_cells -of_objects [get_pins -of_objects [get_nets eco_halt] -filter "direction == output"]]
set_timing_derate -cell_delay -late 10.0 $driver
