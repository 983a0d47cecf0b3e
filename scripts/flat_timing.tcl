# Usage: sta -no_init -exit scripts/flat_timing.tcl, from the repository's root, with FLAT_MODE (func,
# 900_func or shift), FLAT_CORNER (slow or fast), FLAT_TOP_NETLIST, FLAT_BANK_NETLIST, FLAT_CLOCKS (propagated or
# ideal), FLAT_SPEF (required or none), FLAT_TOP_SPEF, FLAT_BANK_SPEF and FLAT_OUT in the environment.
# scripts/flat_timing.sh sets them.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set label "$mode $corner"
set failures {}

proc fail {message} {
  global failures label
  lappend failures $message
  puts "FLAT $label FAIL $message"
}

# LIBRARIES
# The kit's three thresholds, with the releases that the flow reads, and the memories' views.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# DESIGN
# No Liberty view of the bank is read, so every bank instance links to the
# bank's own netlist.
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design apc_top

set banks {}
set unlinked {}
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf]} {
    incr leaves
    if {[$cell liberty_cell] eq "NULL"} {
      lappend unlinked [get_full_name $cell]
    }
  } elseif {[get_property $cell ref_name] eq "apc_bank"} {
    lappend banks [get_full_name $cell]
  }
}
puts "FLAT $label design: $leaves cells, bank instances [join $banks {, }]"
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells without a timing view: [lrange $unlinked 0 9]"
}
if {[llength $banks] != 4} {
  fail "[llength $banks] bank instances linked to the bank netlist, 4 expected"
}

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF of each level serves both
# corners. Each bank instance takes the bank's own SPEF under its path.
if {$::env(FLAT_SPEF) eq "required"} {
  set missing {}
  foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_BANK_SPEF)] {
    if {![file exists $spef]} {
      lappend missing $spef
      fail "SPEF $spef is missing"
    }
  }
  if {[llength $missing]} {
    puts "FLAT $label parasitics: none read, because a required SPEF is missing"
  } else {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach bank $banks {
      read_spef -path $bank $::env(FLAT_BANK_SPEF)
    }
    report_parasitic_annotation -report_unannotated > $out/annotation.rpt
    set fp [open $out/annotation.rpt]
    set annotation [read $fp]
    close $fp
    set unannotated 0
    set partial 0
    regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    puts "FLAT $label parasitics: $::env(FLAT_TOP_SPEF), and $::env(FLAT_BANK_SPEF) under each bank,\
      with $unannotated drivers unannotated and $partial in part (see $out/annotation.rpt)"
  }
} else {
  puts "FLAT $label parasitics: none, so nets have pin loads only and no wire delay (an estimate)"
}

# CONSTRAINTS
# The top's mode constraints cover the whole die. The bank's memories keep the
# doubled derate of the bank's own constraints, since their views are typical
# only.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
read_sdc constraints/apc_top_$mode.sdc
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# A clock gate whose SE is held at 1 passes no rising edge in OpenSTA, which
# would leave every gated register untimed in shift mode. The shift constant is
# therefore moved from scan_en to the scan flops' SE pins, and the gates pass
# the clock through their free enable as they do in functional mode.
if {$mode eq "shift"} {
  set scan_enables {}
  foreach cell [get_cells -hierarchical *] {
    if {[$cell is_leaf] && [string match SDFH* [get_property $cell ref_name]]} {
      lappend scan_enables [get_pins [get_full_name $cell]/SE]
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
}

set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
  puts "FLAT $label clocks: propagated through the clock trees"
} else {
  puts "FLAT $label clocks: ideal, because the databases have no clock tree yet"
}

# UNCONSTRAINED ENDPOINTS
# check_setup also lists the reset pins and the registers behind them, which
# only a set_max_delay bounds, so an item with a bounded path is accepted.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $out/check_setup.rpt
set fp [open $out/check_setup.rpt]
set findings [split [read $fp] "\n"]
close $fp
set unbounded {}
foreach line $findings {
  if {[regexp {^Warning: (.*)$} $line -> warning] && ![regexp {unconstrained endpoint} $warning]} {
    fail "check_setup: $warning"
  }
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  if {$object eq ""} {
    lappend unbounded $name
  } elseif {[get_ports -quiet $name] ne ""} {
    if {![llength [find_timing_paths -from $object -path_delay max]]} {
      lappend unbounded $name
    }
  } elseif {![llength [find_timing_paths -to $object -path_delay max]]} {
    lappend unbounded $name
  }
}
if {[llength $unbounded]} {
  fail "[llength $unbounded] unconstrained endpoints: [lrange $unbounded 0 9]"
}

# SLACK
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
set figures {}
foreach {check side} {setup -max hold -min} {
  set worst [sta::worst_slack $side]
  set total [sta::total_negative_slack $side]
  dict set figures $check [format "WNS %.1f ps TNS %.1f ps" $worst $total]
  if {$worst < 0} {
    fail [format "%s WNS %.1f ps, TNS %.1f ps, see %s/%s.rpt" $check $worst $total $out $check]
  }
}
puts "FLAT $label setup [dict get $figures setup], hold [dict get $figures hold]"

if {[llength $failures]} {
  puts "FLAT $label RESULT FAIL [llength $failures] problems"
  exit 1
}
puts "FLAT $label RESULT PASS"
