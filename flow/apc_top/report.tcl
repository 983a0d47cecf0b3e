# CONSTRAINT CHECK
# The calling stage sets the parasitics that the report reads.
# An endpoint without a constraint would pass unseen, so it stops the stage.
# check_setup also lists the reset pins and the endpoints behind them, which
# only a set_max_delay bounds, so an item with a bounded path is accepted.
# An endpoint fed straight by a bank output that the bank ties off has no arc
# in the bank's view; it is counted apart and left to sign-off.
# The bank output behind a pin, through any repeaters, or nothing.
proc tied_source {pin} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $drivers]
    if {[get_property $cell ref_name] eq "apc_bank"} {
      return [get_full_name $drivers]
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin $inputs
  }
  return ""
}

with_output_to_variable findings {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set unbounded {}
set tied {}
foreach line [split $findings \n] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    if {[llength [find_timing_paths -from $port -path_delay max]]} {
      continue
    }
    lappend unbounded $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unbounded $name
    continue
  }
  if {[llength [find_timing_paths -to $pin -path_delay max]]} {
    continue
  }
  set source [tied_source $pin]
  if {$source ne ""} {
    dict lappend tied $source $name
  } else {
    lappend unbounded $name
  }
}
dict for {driver endpoints} $tied {
  puts "constraint check: $driver has no arc in the bank's view, [llength $endpoints] endpoints behind it"
}
if {[llength $unbounded]} {
  puts $findings
  error "check_setup found [llength $unbounded] unconstrained or unclocked items, first [lindex $unbounded 0]"
}

# SLACK
# Setup is worst at the slow corner and hold at the fast one.
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 1

# B STEPPING RESERVE
# Each port's local-reject, bank-valid and reason paths into the route register
# must keep 80 ps of setup slack at SS for the halt gates.
set short_reserves 0
for {set port 0} {$port < 8} {incr port} {
  set line "reserve: port $port"
  foreach {path register} {local-reject reject_valid bank-valid rq_valid reason reject_reason} {
    set registers [get_cells "g_port\[$port\].u_port.${register}*"]
    set pins [get_pins -of_objects $registers -filter "name == D"]
    set slack [get_property [lindex [find_timing_paths -to $pins -path_delay max -sort_by_slack] 0] slack]
    append line [format " %s %.1f ps" $path $slack]
    if {$slack < 80} {
      incr short_reserves
    }
  }
  puts $line
}
puts "reserve: $short_reserves paths below 80 ps"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
