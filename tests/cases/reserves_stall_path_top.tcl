# Top whose credit request reads the disabled reject again, for the self-test of
# scripts/check_reserves.tcl, which sources this file after the constraints and
# parasitics. On the worst path from the enable register to port 2's skid clock
# gate, the first pin of a logic gate (past the enable bit's buffers and
# inverters) is moved onto the port's disabled reject, as the credit request
# was wired before the stall-path fix, and gets 400 ps of wire delay. The
# stall path into the port's clock gates then runs through the disabled reject
# below 80 ps. A netlist without such a path stops the self-test.
set disabled [get_nets {g_port[2].u_port.disabled_reject}]
set inverter_out [get_pins -of_objects $disabled -filter "direction == output"]
set enable_flop [get_cells {u_bridge.enable$*}]
set gate_enable [get_pins {g_port[2].u_port.u_gate_skid.u_icg/ENA}]
set paths [find_timing_paths -from $enable_flop -to $gate_enable -path_delay max]
if {![llength $paths]} {
  error "self-test: no path from the enable register to port 2's skid clock gate"
}
set entry {}
foreach point [get_property [lindex $paths 0] points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {![regexp {^(BUF|HB|INV|SDF|DFF|ICG)} $master]} {
    set entry $pin
    break
  }
}
if {$entry eq ""} {
  error "self-test: no logic gate on the path from the enable register to port 2's skid clock gate"
}
set name [get_full_name $entry]
set iterm [sta::sta_to_db_pin $entry]
$iterm disconnect
$iterm connect [sta::sta_to_db_net $disabled]
puts "self-test: moved $name onto g_port\[2\].u_port.disabled_reject"
set_assigned_delay -net -max -from $inverter_out -to [get_pins $name] 400
