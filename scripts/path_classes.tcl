# Usage: openroad -exit -no_init scripts/path_classes.tcl, from the repository's root, after the level's
# flow settings (TOP_VARS and TOP_DIR, or BANK_VARS and BANK_DIR, and the SDC), with CLASS_LEVEL
# (apc_bank or apc_top), CLASS_DB (a stage's database in the level's folder) and CLASS_SPEF (a SPEF of
# that database, or "placement" for the placement estimate) in the environment.
# Writes the worst setup path at SS of each path class, with its slack and how its time splits into
# clock network delays, cell delay, wire delay and macro access, to the level's reports folder.

set level $::env(CLASS_LEVEL)
set input_db [file tail $::env(CLASS_DB)]
# Extracted wires are read before the constraints too, as sign-off reads them
# (flow/apc_top/load.tcl, input_spef).
if {$::env(CLASS_SPEF) ne "placement"} {
  set input_spef $::env(CLASS_SPEF)
}
if {$level eq "apc_top"} {
  set clock_tree_built 1
  source flow/apc_top/load.tcl
  set classes {
    "venue inputs"             {-from [get_ports {ev_valid* ev_data*}]}
    "map SRAM lookup"          {-from [get_cells *.u_map.u_macro]}
    "request crossbar, bank 0" {-to [get_pins {u_bank0/rq_*}]}
    "request crossbar, bank 1" {-to [get_pins {u_bank1/rq_*}]}
    "request crossbar, bank 2" {-to [get_pins {u_bank2/rq_*}]}
    "request crossbar, bank 3" {-to [get_pins {u_bank3/rq_*}]}
    "bank outputs"             {-from [get_cells u_bank*]}
    "verdict outputs"          {-to [get_ports {vd_valid* vd_data* ev_ready*}]}
    "config bus to the banks"  {-to [get_pins {u_bank*/cf_*}]}
    "clk_cfg and AXI"          {-to [get_clocks clk_cfg]}
    "bank reset"               {-to [get_pins {u_bank*/rst_core_n}]}
  }
} else {
  set clock_tree_built 1
  source flow/load.tcl
  set classes {
    "bank loop"                {-to [get_pins {result_record*/D}]}
    "queues and arbiter"       {-to [get_pins {g_ingress*/* u_arbiter*/*} -filter "direction == input"]}
    "config path"              {-from [get_ports {cf_*}]}
    "port inputs"              {-from [get_ports {rq_* rs_credit* rst_core_n}]}
    "port outputs"             {-to [get_ports {rs_* cr_pop* cf_ack cf_rdata* cf_busy}]}
  }
}
if {$::env(CLASS_SPEF) eq "placement"} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $::env(CLASS_SPEF)
  set parasitics $::env(CLASS_SPEF)
}

# WORST PATH OF EACH CLASS
# The launch and capture clock network delays give the skew. Along the data
# path the delay at an input pin is wire, at an output pin the cell's, and at
# a macro's or block's output its access.
set macros {fakeram7_256x32 fakeregfile_128x64 apc_bank}

proc last_clock_pin {text} {
  set time "?"
  foreach {line value} [regexp -all -inline -line {^\s+\S+\s+\S+\s+(-?[0-9.]+) [\^v] \S+/(?:CLK|clk|clk_core|clk_cfg) .*$} $text] {
    set time $value
  }
  return $time
}

# The launch and capture clock arrivals at the registers' clock pins, the
# capture one less its edge.
proc clock_arrivals {text} {
  set split [string first "data arrival time" $text]
  set launch [last_clock_pin [string range $text 0 $split]]
  set rest [string range $text $split end]
  set capture "?"
  set edges [regexp -all -inline -line {^\s+\S+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $rest]
  set end [string first "clock uncertainty" $rest]
  set pin [last_clock_pin [string range $rest 0 $end]]
  if {[llength $edges] >= 2 && $pin ne "?"} {
    set capture [format %.1f [expr {$pin - [lindex $edges 1]}]]
  }
  return [list $launch $capture]
}

set report [open $stage_dir/reports/path_classes.txt w]
puts $report "worst setup path at SS of each class, $level, $input_db, $parasitics"
foreach {name selection} $classes {
  set paths [eval find_timing_paths $selection -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $report [format "%-26s no path" $name]
    continue
  }
  set path [lindex $paths 0]
  set cells 0.0
  set wires 0.0
  set access 0.0
  set previous {}
  set first_arrival {}
  set first_is_macro 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq {}} {
      set first_arrival $arrival
      set cell [get_cells -quiet -of_objects $pin]
      set first_is_macro [expr {$cell ne "" && [get_property $cell ref_name] in $::macros}]
    } else {
      set delay [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input"} {
        set wires [expr {$wires + $delay}]
      } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $::macros} {
        set access [expr {$access + $delay}]
      } else {
        set cells [expr {$cells + $delay}]
      }
    }
    set previous $arrival
  }
  # A report invalidates the path objects found before it, so they are read first.
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set ::class_selection $selection
  with_output_to_variable text {
    eval report_checks $::class_selection [list -path_delay max -group_path_count 1 -format full_clock \
      -fields {input_pins slew} -digits 1]
  }
  set fp [open $stage_dir/reports/path_classes_paths.rpt a]
  puts $fp "CLASS $name\n$text"
  close $fp
  lassign [clock_arrivals $text] launch capture
  if {$first_is_macro && $launch ne "?"} {
    set access [expr {$access + $first_arrival - $launch}]
  }
  puts $report [format "%-26s slack %7.1f ps  clock %s to %s ps  cells %6.1f ps  wires %6.1f ps  macro %6.1f ps  %s -> %s" \
    $name $slack $launch $capture $cells $wires $access $start $end]
}
close $report
puts [exec cat $stage_dir/reports/path_classes.txt]
