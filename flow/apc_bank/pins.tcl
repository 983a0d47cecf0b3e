# PIN ORDER
# Every pin is on the west edge, north to south: the request and credit pins of
# ports 0 to 3, the clock, reset and scan pins in the middle, ports 4 to 7, then
# the verdict bus and the config bus.
proc bits {name width} {
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
proc port_pins {port} {
  set names [list "rq_valid\[$port\]"]
  for {set bit [expr {48 * $port + 47}]} {$bit >= 48 * $port} {incr bit -1} {
    lappend names "rq_data\[$bit\]"
  }
  lappend names "cr_pop\[$port\]" "rs_credit\[$port\]"
  return $names
}

set order {}
foreach port {0 1 2 3} {
  lappend order {*}[port_pins $port]
}
lappend order clk_core rst_core_n scan_en test_mode {*}[bits scan_in 4] {*}[bits scan_out 4]
foreach port {4 5 6 7} {
  lappend order {*}[port_pins $port]
}
lappend order rs_valid {*}[bits rs_data 26]
lappend order cf_req cf_write cf_clear {*}[bits cf_addr 12] {*}[bits cf_wdata 32]
lappend order cf_ack cf_busy {*}[bits cf_rdata 32]

if {[llength $order] != [llength [$block getBTerms]]} {
  error "pin order has [llength $order] names for [llength [$block getBTerms]] pins"
}

# PLACEMENT
# Pins sit on M4 tracks (0.012 + k * 0.048 um), spread evenly over the edge.
set track 0.048
set pitch [expr {floor(($die_height - 1.0) / [llength $order] / $track) * $track}]
set first [expr {0.012 + $track * round(($die_height + $pitch * ([llength $order] - 1)) / 2 / $track)}]
set y $first
foreach name $order {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin $name is not a port of $design"
  }
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} \
    -force_to_die_boundary -placed_status
  set y [expr {$y - $pitch}]
}
puts [format "pins: %d on the west edge at a pitch of %.3f um" [llength $order] $pitch]
