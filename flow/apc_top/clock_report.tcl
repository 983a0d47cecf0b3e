# TREE
# The skew with internal latency counts each bank's insertion delay from its
# view, so that figure shows the balance between bank and top registers.
report_clock_skew -digits 1
report_clock_skew -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1

# BANKS AGAINST THE REGISTERS
# Arrival at each bank's clock pin, against the mean arrival at the top's own
# registers, at each corner.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set means {}
dict for {pin corners} [dict get $latencies clk_core] {
  dict for {corner time} $corners {
    dict lappend means $corner $time
  }
}
foreach bank [get_cells -filter "ref_name == apc_bank" *] {
  set pin [get_pins -of_objects $bank -filter "name == clk_core"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set line "clock: [get_full_name $pin]"
  dict for {corner values} $means {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set arrival [dict get $arrivals clk_core $corner]
    append line [format " %s %.1f ps (register mean %.1f ps)" $corner [sta::time_sta_ui $arrival] \
      [sta::time_sta_ui $mean]]
  }
  puts $line
}

# PORT REGISTERS
# Registers on port paths must stay within 5% of the period or 30 ps of their
# clock's mean arrival, whichever is larger.
# Scan and reset ports are left out, since their paths are not timed in the
# functional mode.
set test_ports [get_ports {scan_* test_mode rst_*}]
set port_cells {}
set inputs [delete_from_list [all_inputs -no_clocks] $test_ports]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  foreach cell [get_cells -quiet -of_objects [get_property $path endpoint]] {
    dict set port_cells [get_full_name $cell] 1
  }
}
set outputs [delete_from_list [all_outputs] $test_ports]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  foreach cell [get_cells -quiet -of_objects [get_property $path startpoint]] {
    dict set port_cells [get_full_name $cell] 1
  }
}
dict for {clock pins} $latencies {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  dict for {corner time} [dict get $pins [lindex [dict keys $pins] 0]] {
    set values {}
    dict for {pin corners} $pins {
      lappend values [dict get $corners $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin corners} $pins {
      if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      incr count
      set offset [expr {abs([sta::time_sta_ui [dict get $corners $corner]] - [sta::time_sta_ui $mean])}]
      if {$offset > $worst} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "clock: %s %s mean %.1f ps, %d port registers, worst %.1f ps off (limit %.1f) at %s" \
      $clock $corner [sta::time_sta_ui $mean] $count $worst $limit $worst_pin]
  }
}

# CLOCK PIN SLEW
# The limit is 60 ps at TT. The flow loads only SS and FF, so SS stands in.
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock: worst clock pin slew %.1f ps at %s" $worst $worst_pin]
