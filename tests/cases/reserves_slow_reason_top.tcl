# Top with too little B stepping reserve, for the self-test of
# scripts/check_reserves.tcl, which sources this file after the constraints and
# parasitics. In port 3 the nets into the reason registers' D pins get 500 ps of
# wire delay, so the reason group drops below 80 ps. In port 5 the local-reject
# register is renamed, so its group is not found. The other 22 groups are left as
# they are.
foreach pin [get_pins -of_objects [get_cells {g_port[3].u_port.reject_reason*}] -filter "name == D"] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -net -max -from $driver -to $pin 500
}
foreach cell [get_cells {g_port[5].u_port.reject_valid*}] {
  [sta::sta_to_db_inst $cell] rename port5_local_reject_renamed
}
