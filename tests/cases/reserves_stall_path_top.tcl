# Top whose credit request reads the disabled reject again, for the self-test of
# scripts/check_reserves.tcl, which sources this file after the constraints and
# parasitics. In port 2 every load of the enable bit other than the port's own
# inverter is moved onto the inverter's output, as the credit request was wired
# before the stall-path fix, and the moved pins get 400 ps of wire delay. The
# stall path into the port's clock gates then runs through the disabled reject
# below 80 ps. A netlist without such a load stops the self-test.
set disabled [get_nets {g_port[2].u_port.disabled_reject}]
set inverter_out [get_pins -of_objects $disabled -filter "direction == output"]
set inverter [get_cells -of_objects $inverter_out]
set inverter_in [get_pins -of_objects $inverter -filter "direction == input"]
set enable [get_nets -of_objects $inverter_in]
set moved {}
foreach pin [get_pins -of_objects $enable -filter "direction == input"] {
  set name [get_full_name $pin]
  if {[string first {g_port[2].u_port.} $name] != 0 || [get_full_name $pin] eq [get_full_name $inverter_in]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $disabled]
  lappend moved $pin
}
if {![llength $moved]} {
  error "self-test: no load of the enable bit in port 2 besides its inverter"
}
puts "self-test: moved [llength $moved] loads of the enable bit onto g_port\[2\].u_port.disabled_reject"
foreach pin $moved {
  set_assigned_delay -net -max -from $inverter_out -to [get_pins [get_full_name $pin]] 400
}
