lassign $argv output_dir
file mkdir $output_dir

# OUTLINE
# The planned bank outline stands in until the placed bank gives real views.
set width 118.0
set height 76.0
set pin_depth 0.24
set track 0.048

# PIN ORDER
# West edge, north to south: clock and reset, then each port's request,
# credit return and response credit, then the verdict bus, the config bus and
# scan.
proc bits {name high {low 0}} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set order {clk_core rst_core_n}
for {set port 0} {$port < 8} {incr port} {
  lappend order "rq_valid\[$port\]"
  lappend order {*}[bits rq_data [expr {48 * $port + 47}] [expr {48 * $port}]]
  lappend order "cr_pop\[$port\]" "rs_credit\[$port\]"
}
lappend order rs_valid {*}[bits rs_data 25]
lappend order cf_req cf_write cf_clear {*}[bits cf_addr 11] {*}[bits cf_wdata 31]
lappend order cf_ack cf_busy {*}[bits cf_rdata 31]
lappend order scan_en test_mode {*}[bits scan_in 3] {*}[bits scan_out 3]

set outputs {cr_pop* rs_valid rs_data* cf_ack cf_busy cf_rdata* scan_out*}
proc direction {name} {
  foreach pattern $::outputs {
    if {[string match $pattern $name]} {
      return output
    }
  }
  return input
}

# LEF
set pitch [expr {floor($height / [llength $order] / $track) * $track}]
set lef [open $output_dir/apc_bank.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO apc_bank\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN apc_bank 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
set y [expr {0.012 + $track * floor(($height + $pitch * ([llength $order] - 1)) / 2 / $track)}]
foreach name $order {
  puts $lef "  PIN $name\n    DIRECTION [string toupper [direction $name]] ;\n    USE [expr {$name eq "clk_core" ? "CLOCK" : "SIGNAL"}] ;"
  puts $lef [format "    PORT\n      LAYER M4 ;\n        RECT 0.000 %.3f %.3f %.3f ;\n    END\n  END %s" \
    [expr {$y - 0.012}] $pin_depth [expr {$y + 0.012}] $name]
  set y [expr {$y - $pitch}]
}

# Supply pins are the bank's M6 straps, a VDD and VSS pair every 5.4 um.
foreach {net use offset} {VDD POWER 0.513 VSS GROUND 0.897} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $offset} {$y + 0.288 < $height} {set y [expr {$y + 5.4}]} {
    puts $lef [format "        RECT 0.500 %.3f %.3f %.3f ;" $y [expr {$width - 0.5}] [expr {$y + 0.288}]]
  }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef "  END\nEND apc_bank\n\nEND LIBRARY"
close $lef

# LIBERTY
# One view serves both corners. Inputs need 60 ps of setup ahead of the bank's
# boundary registers and outputs leave 150 ps after the clock.
set buses {}
foreach name $order {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set buses $base [expr {max($bit, [dict exists $buses $base] ? [dict get $buses $base] : 0)}]
  }
}
set lib [open $output_dir/apc_bank.lib w]
puts $lib "library(apc_bank_outline) \{"
puts $lib {  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,ff);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  default_max_transition : 320;}
dict for {base high} $buses {
  puts $lib "  type(bus_$base) {\n    base_type : array;\n    data_type : bit;\n    bit_width : [expr {$high + 1}];\n    bit_from : $high;\n    bit_to : 0;\n    downto : true;\n  }"
}
puts $lib [format "  cell(apc_bank) {\n    area : %.3f;\n    dont_use : true;\n    dont_touch : true;" [expr {$width * $height}]]
puts $lib "    pin(clk_core) {\n      direction : input;\n      clock : true;\n      capacitance : 2.0;\n    }"
set done {clk_core}
foreach name $order {
  set base [regsub {\[\d+\]$} $name ""]
  if {$base in $done} {
    continue
  }
  lappend done $base
  if {[dict exists $buses $base]} {
    set group "bus($base) \{\n      bus_type : bus_$base;"
  } else {
    set group "pin($base) \{"
  }
  if {[direction $name] eq "input"} {
    set arcs {}
    foreach {type value} {setup_rising 60 hold_rising 10} {
      append arcs "\n      timing() {\n        related_pin : \"clk_core\";\n        timing_type : $type;\n        rise_constraint(scalar) { values(\"$value\"); }\n        fall_constraint(scalar) { values(\"$value\"); }\n      }"
    }
    puts $lib "    $group\n      direction : input;\n      capacitance : 0.6;$arcs\n    \}"
  } else {
    puts $lib "    $group\n      direction : output;\n      max_capacitance : 60;\n      timing() {\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;\n        cell_rise(scalar) { values(\"150\"); }\n        cell_fall(scalar) { values(\"150\"); }\n        rise_transition(scalar) { values(\"20\"); }\n        fall_transition(scalar) { values(\"20\"); }\n      }\n    \}"
  }
}
puts $lib "  }\n}"
close $lib
foreach corner {slow fast} {
  file copy -force $output_dir/apc_bank.lib $output_dir/apc_bank_$corner.lib
}
file delete $output_dir/apc_bank.lib
puts [format "bank outline: %.1f x %.1f um, %d pins at a pitch of %.3f um" $width $height [llength $order] $pitch]
