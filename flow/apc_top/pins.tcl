# PIN ORDER
# West edge: one slice of the core height per venue port, port 0 at the north,
# each with its event and verdict pins together. South edge: AXI at the west
# end by the configuration logic, then clocks and resets, then test pins, all
# west of the bank column so that no port logic lands under the banks.
proc bits {name high {low 0}} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc place_pins {names layer x y step_x step_y size} {
  foreach name $names {
    if {[$::block findBTerm $name] eq "NULL"} {
      error "pin $name is not a port of $::design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary -placed_status
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

set placed 0

# venue ports on M6, which passes over the map SRAMs
set m6_track 0.064
for {set port 0} {$port < 8} {incr port} {
  set names [list "ev_valid\[$port\]" "ev_ready\[$port\]"]
  lappend names {*}[bits ev_data [expr {64 * $port + 63}] [expr {64 * $port}]]
  lappend names "vd_valid\[$port\]" {*}[bits vd_data [expr {32 * $port + 31}] [expr {32 * $port}]]
  set pitch [expr {floor($slice_height / [llength $names] / $m6_track) * $m6_track}]
  set center [expr {$core_y1 - ($port + 0.5) * $slice_height}]
  set first [expr {0.016 + $m6_track * round(($center + $pitch * ([llength $names] - 1) / 2.0 - 0.016) / $m6_track)}]
  place_pins $names M6 0 $first 0 [expr {-$pitch}] {0.240 0.032}
  incr placed [llength $names]
}
puts [format "pins: %d venue pins on the west edge at a pitch of %.3f um" $placed $pitch]

# AXI, clocks, resets and test on M5
set m5_track 0.048
set pitch [expr {10 * $m5_track}]
set axi {}
foreach {name width} {
  s_axi_awvalid 0 s_axi_awready 0 s_axi_awaddr 16
  s_axi_wvalid 0 s_axi_wready 0 s_axi_wdata 32 s_axi_wstrb 4
  s_axi_bvalid 0 s_axi_bready 0 s_axi_bresp 2
  s_axi_arvalid 0 s_axi_arready 0 s_axi_araddr 16
  s_axi_rvalid 0 s_axi_rready 0 s_axi_rdata 32 s_axi_rresp 2
} {
  if {$width == 0} {
    lappend axi $name
  } else {
    lappend axi {*}[bits $name [expr {$width - 1}]]
  }
}
set x [expr {0.012 + $m5_track * ceil(($core_x0 + 4.0) / $m5_track)}]
place_pins $axi M5 $x 0 $pitch 0 {0.024 0.240}
incr placed [llength $axi]

set clocks {rst_cfg_n clk_cfg clk_core rst_core_n}
set x [expr {$x + ([llength $axi] + 4) * $pitch}]
place_pins $clocks M5 $x 0 $pitch 0 {0.024 0.240}
incr placed [llength $clocks]

set test {scan_en test_mode}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr {$x + ([llength $clocks] + 4) * $pitch}]
place_pins $test M5 $x 0 $pitch 0 {0.024 0.240}
incr placed [llength $test]
if {$x + [llength $test] * $pitch > $bank_x} {
  error "south pins reach under the bank column at x = $bank_x um"
}

if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed pins of [llength [$block getBTerms]]"
}
puts "pins: [llength $axi] AXI, [llength $clocks] clock and reset, [llength $test] test pins on the south edge"
