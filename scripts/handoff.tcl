# Hand-off views of one level from its final database.
# Usage: openroad -exit -no_init -threads 4 scripts/handoff.tcl, from the repository's root, with in the
# environment:
#   HANDOFF_LEVEL      apc_bank or apc_top
#   HANDOFF_DB         the level's final .odb
#   HANDOFF_SPEF       the SPEF extracted from it
#   HANDOFF_OUT        the output folder
#   HANDOFF_STEP       netlist, corner, sdc or check (one session each; scripts/handoff.mk runs them in turn)
#   HANDOFF_CORNER     corner and sdc steps: slow, fast or typical
#   HANDOFF_MODE       sdc step: a mode of signoff/LEVEL.toml (func, shift)
#   HANDOFF_CORNERS    check step: the corners built (default "slow fast typical")
#   HANDOFF_VARS       the ORFS variables of the level (default $BANK_VARS or $TOP_VARS)
#   HANDOFF_LOGS       where the read-back sessions leave their logs (default HANDOFF_OUT/logs)
#   HANDOFF_BANK_VIEWS apc_top only: the folder with apc_bank_CORNER.lib (default: that of $TOP_BANK_SLOW_LIB)
#
# Steps:
#   netlist  LEVEL.v, the layout netlist without physical-only cells (fill, tap, decap), for timing;
#            LEVEL_lvs.v with every cell and the supply connections, for LVS; the SPEF as LEVEL.spef.
#   corner   LEVEL_CORNER.lib, the timing model at one corner, and at typical LEVEL.lef, the abstract. One
#            corner a session, as flow/views.tcl does, since with several corners loaded every model gets
#            the slow corner's clock-to-output.
#   sdc      LEVEL_MODE_CORNER.sdc: stand-alone constraints of one mode at one corner (see STAND-ALONE SDC);
#            one mode a session, since OpenSTA cannot drop constraints once read.
#   check    every expected file is there and not empty, then README with what was built and from what.
# Any failure stops the session with a non-zero exit and a line 'HANDOFF FAIL ...'.

proc fail {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::start_ms) / 1000.0}]]
}
set start_ms [clock milliseconds]

set level [need HANDOFF_LEVEL]
if {$level ni {apc_bank apc_top}} {
  fail "HANDOFF_LEVEL is $level, not apc_bank or apc_top"
}
set step [need HANDOFF_STEP]
if {$step ni {netlist corner sdc check}} {
  fail "HANDOFF_STEP is $step, not netlist, corner, sdc or check"
}
set db_file [need HANDOFF_DB]
set spef_file [need HANDOFF_SPEF]
set out [need HANDOFF_OUT]
foreach file [list $db_file $spef_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
file mkdir $out
# Logs of the read-back sessions.
set logs [expr {[info exists ::env(HANDOFF_LOGS)] && $::env(HANDOFF_LOGS) ne "" ? $::env(HANDOFF_LOGS) : "$out/logs"}]
file mkdir $logs
set corners [expr {[info exists ::env(HANDOFF_CORNERS)] && $::env(HANDOFF_CORNERS) ne "" ?
  $::env(HANDOFF_CORNERS) : {slow fast typical}}]
foreach corner $corners {
  if {$corner ni {slow fast typical}} {
    fail "corner $corner is not slow, fast or typical"
  }
}

# The mode SDCs, as the sign-off configurations of both speed grades list them. A mode of the 900 MHz
# grade whose SDC differs from the 850 MHz one is named with _900 (func_900).
proc mode_sdcs {} {
  set modes {}
  foreach {config suffix} [list signoff/$::level.toml "" signoff/${::level}_900.toml _900] {
    set fp [open $config]
    set text [read $fp]
    close $fp
    set found 0
    foreach chunk [lrange [split [regsub -all {\[\[mode\]\]} $text "\x01"] "\x01"] 1 end] {
      set chunk [lindex [split [regsub -all {\n\[} $chunk "\x02\["] "\x02"] 0]
      if {[regexp {name\s*=\s*"([^"]+)"} $chunk -> name] && [regexp {sdc\s*=\s*\[\s*"([^"]+)"\s*\]} $chunk -> sdc]} {
        incr found
        if {$suffix eq "" || ![dict exists $modes $name] || [dict get $modes $name] ne $sdc} {
          dict set modes $name$suffix $sdc
        }
      }
    }
    if {!$found} {
      fail "no \[\[mode\]\] with one sdc in $config"
    }
  }
  return $modes
}

# LIBRARIES
# The level's ORFS variables give the kit's views, as the flows read them; the top adds the bank's view of
# the same corner.
proc library_files {corner} {
  set files [dict get [dict create \
    slow $::env(SLOW_LIB_FILES) \
    fast $::env(FAST_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] $corner]
  if {$::level eq "apc_top"} {
    lappend files [file join $::bank_views apc_bank_$corner.lib]
  }
  foreach file $files {
    if {![file exists $file]} {
      fail "Liberty $file is missing"
    }
  }
  return $files
}

proc load_design {corners} {
  source $::env(PLATFORM_TCL)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [library_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::db_file
  set block [ord::get_db_block]
  if {[$block getName] ne $::level} {
    fail "$::db_file holds [$block getName], not $::level"
  }
  puts "handoff: $::level read from $::db_file at [join $corners {, }] ([elapsed])"
}

# A constraint that matches nothing only warns in OpenSTA, so the read's log is searched, as flow/load.tcl does.
proc read_checked_sdc {file} {
  # with_output_to_variable runs its body at the global level.
  set ::handoff_sdc $file
  with_output_to_variable log {
    if {[catch {read_sdc $::handoff_sdc} ::handoff_sdc_error]} {
      puts "Error: $::handoff_sdc_error"
    }
  }
  puts $log
  if {[regexp -line {^.*(Warning|Error|STA-\d+).*$} $log message]} {
    fail "reading $file: $message"
  }
  if {![llength [all_clocks]]} {
    fail "reading $file: no clock defined"
  }
}

proc read_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::spef_file
  }
  puts "handoff: parasitics read from $::spef_file ([elapsed])"
}

if {$step ne "check"} {
  set vars [expr {[info exists ::env(HANDOFF_VARS)] && $::env(HANDOFF_VARS) ne "" ? $::env(HANDOFF_VARS) :
    ($level eq "apc_bank" ? [need BANK_VARS] : [need TOP_VARS])}]
  if {![file exists $vars]} {
    fail "ORFS variables $vars are missing"
  }
  source $vars
  if {$level eq "apc_top"} {
    set bank_views [expr {[info exists ::env(HANDOFF_BANK_VIEWS)] && $::env(HANDOFF_BANK_VIEWS) ne "" ?
      $::env(HANDOFF_BANK_VIEWS) : [file dirname [need TOP_BANK_SLOW_LIB]]}]
  }
}

# NETLIST
if {$step eq "netlist"} {
  read_db $db_file
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    fail "$db_file holds [$block getName], not $level"
  }
  # Physical-only masters: no signal pin (fill, tap, decap).
  set physical {}
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts [$master getName]
  }
  foreach name [lsort [dict keys $counts]] {
    set master [[ord::get_db] findMaster $name]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical $name
    }
  }
  set removed [tcl::mathop::+ 0 {*}[lmap name $physical { dict get $counts $name }]]
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_lvs.v
  puts "handoff: $out/$level.v without [llength $physical] physical-only masters ($removed cells: [join $physical { }])"
  puts "handoff: $out/${level}_lvs.v with every cell and the supply connections"
  # ASAP7 has one set of extraction rules, so the flow writes one SPEF and reads it at every corner.
  file copy -force $spef_file $out/$level.spef
  set fp [open $out/netlist.txt w]
  puts $fp "$level.v: layout netlist for timing, without the physical-only cells ([join $physical {, }]; $removed instances)."
  puts $fp "${level}_lvs.v: layout netlist for LVS, with every cell and the supply connections."
  puts $fp "$level.spef: the one SPEF that the flow extracts; ASAP7 has one set of extraction rules, so this SPEF serves every corner."
  close $fp
  puts "handoff: netlist step done ([elapsed])"
  exit 0
}

# TIMING MODEL AND ABSTRACT
# As flow/views.tcl: the functional constraints without their driving cells, since write_timing_model would
# count an input's driver into its arcs, and with the scan controls free, so that the model also has the arcs
# of shift mode.
if {$step eq "corner"} {
  set corner [need HANDOFF_CORNER]
  if {$corner ni {slow fast typical}} {
    fail "HANDOFF_CORNER is $corner, not slow, fast or typical"
  }
  load_design $corner
  set modes [mode_sdcs]
  if {![dict exists $modes func]} {
    fail "signoff/$level.toml has no func mode"
  }
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_checked_sdc [dict get $modes func]
  rename set_driving_cell {}
  rename set_driving_cell_of_sdc set_driving_cell
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  read_parasitics $corner
  report_clock_latency -digits 1
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
  if {$level eq "apc_bank"} {
    # As the flow's view of the bank: at most 60 ps on the scan inputs.
    source flow/scan_input_slew.tcl
    scan_input_slew::apply $out/${level}_$corner.lib
  }
  puts "handoff: $out/${level}_$corner.lib ([elapsed])"
  if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "handoff: $out/$level.lef ([elapsed])"
  }
  exit 0
}

# STAND-ALONE SDC
# The mode's SDC is read as sign-off reads it, on the built tree (::clock_tree_built), so its port budgets
# count from the register nearest the mean clock arrival (-reference_pin), and write_sdc writes it out. The
# written file has no 'source', but each port delay names that register's clock pin. So each such delay moves
# to a virtual clock of the same waveform, CLOCK_io, whose set_clock_latency is the mean arrival of CLOCK at
# the registers at that corner, measured as flow/apc_top/clock_report.tcl does (macros are no sinks). The real
# clocks stay propagated on the built tree. One file a corner, since the mean differs by corner (at the top
# about 467 ps at slow and 278 ps at fast).
# The file then must read alone in a fresh sta session with the netlist and this corner's Liberty.
if {$step eq "sdc"} {
  set mode [need HANDOFF_MODE]
  set modes [mode_sdcs]
  if {![dict exists $modes $mode]} {
    fail "signoff/$level.toml has no mode $mode (modes: [dict keys $modes])"
  }
  if {![file exists $out/$level.v]} {
    fail "$out/$level.v is missing: run the netlist step first"
  }
  set corner [need HANDOFF_CORNER]
  if {$corner ni {slow fast typical}} {
    fail "HANDOFF_CORNER is $corner, not slow, fast or typical"
  }
  set corners [list $corner]
  load_design $corners
  set ::clock_tree_built 1
  read_checked_sdc [dict get $modes $mode]
  read_parasitics $corners
  if {[info commands ::clock_arrival::latencies] eq ""} {
    fail "[dict get $modes $mode] did not load the mean clock arrival procedures"
  }

  # Mean arrival at the registers, per clock and corner, in ps.
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set means {}
  dict for {clock pins} $latencies {
    set values {}
    dict for {pin by_corner} $pins {
      dict for {corner time} $by_corner {
        dict lappend values $corner $time
      }
    }
    dict for {corner list} $values {
      dict set means $clock $corner [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
      puts [format "handoff: %s %s %s mean arrival %.1f ps over %d registers" $mode $clock $corner \
        [dict get $means $clock $corner] [llength $list]]
    }
  }
  # Unconstrained endpoints with the mode's own SDC, which the read-back must match.
  with_output_to_variable ::handoff_setup { check_setup -unconstrained_endpoints }
  set unconstrained [expr {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $::handoff_setup -> count] ? $count : 0}]
  puts "handoff: $mode $corner: $unconstrained unconstrained endpoints with [dict get $modes $mode]"
  set written $out/.${level}_$mode.write_sdc
  write_sdc -no_timestamp $written
  set fp [open $written]
  set text [read $fp]
  close $fp
  file delete $written
  # One command a line.
  set lines [split [regsub -all {\\\n\s*} $text " "] "\n"]

  # Clocks and their uncertainties, as written.
  set clocks {}
  set uncertainties {}
  foreach line $lines {
    if {[regexp {^create_clock -name (\S+) (.*) \[get_ports } $line -> clock options]} {
      dict set clocks $clock create $options
    } elseif {[regexp {^set_clock_uncertainty (.*) (\S+)$} $line -> options clock]} {
      dict lappend uncertainties $clock $options
    }
  }
  foreach clock [dict keys $clocks] {
    if {![dict exists $means $clock]} {
      fail "$mode: clock $clock reaches no register, so it has no mean arrival"
    }
  }

  foreach corner $corners {
    set file $out/${level}_${mode}_$corner.sdc
    set fp [open $file w]
    puts $fp "# Stand-alone constraints of $level, mode $mode, corner $corner."
    puts $fp "# Generated by scripts/handoff.tcl from [dict get $modes $mode] on $db_file with $spef_file."
    puts $fp "# Port budgets count from the mean clock arrival at the registers at this corner: each port delay is on a"
    puts $fp "# virtual clock CLOCK_io of CLOCK's waveform, whose latency is that mean. The real clocks are propagated."
    set moved 0
    set virtual_done 0
    foreach line $lines {
      if {[regexp {^\s*source\M} $line]} {
        fail "$mode: write_sdc wrote a source line: $line"
      }
      if {[regexp {^(set_input_delay|set_output_delay) } $line] && [regexp {\-reference_pin \[get_pins \{[^\}]*\}\] } $line]} {
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock] || ![dict exists $clocks $clock]} {
          fail "$mode: port delay on no known clock: $line"
        }
        regsub {\-reference_pin \[get_pins \{[^\}]*\}\] } $line "" line
        regsub {\-clock \[get_clocks \{(\S+)\}\]} $line "-clock \[get_clocks {${clock}_io}\]" line
        incr moved
      }
      if {[regexp {reference_pin} $line]} {
        fail "$mode: a reference pin is left: $line"
      }
      puts $fp $line
      # The virtual clocks follow the last real clock's settings.
      if {!$virtual_done && [regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]} $line -> clock]
          && $clock eq [lindex [dict keys $clocks] end]} {
        foreach clock [dict keys $clocks] {
          puts $fp "# $clock: mean arrival at its [dict size [dict get $latencies $clock]] registers at $corner"
          puts $fp "create_clock -name ${clock}_io [dict get $clocks $clock create]"
          foreach options [expr {[dict exists $uncertainties $clock] ? [dict get $uncertainties $clock] : {}}] {
            puts $fp "set_clock_uncertainty $options ${clock}_io"
          }
          puts $fp [format "set_clock_latency %.4f \[get_clocks {%s_io}\]" [dict get $means $clock $corner] $clock]
        }
        set virtual_done 1
      }
    }
    close $fp
    if {!$virtual_done} {
      fail "$mode: no set_propagated_clock in what write_sdc wrote, so the tree was not propagated"
    }
    puts "handoff: $file, $moved port delays on virtual clocks ([elapsed])"

    # READ-BACK
    # A fresh sta session: this corner's Liberty, the netlist and the file, nothing else.
    set check $logs/readback_${level}_${mode}_$corner.tcl
    set fp [open $check w]
    foreach lib [library_files $corner] {
      puts $fp [list read_liberty $lib]
    }
    puts $fp [list read_verilog $out/$level.v]
    puts $fp [list link_design $level]
    puts $fp {puts "READBACK sdc"}
    puts $fp [list read_sdc $file]
    puts $fp {puts "READBACK clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"}
    puts $fp {puts "READBACK propagated [lmap clock [all_clocks] { list [get_name $clock] [get_property $clock is_propagated] }]"}
    puts $fp {puts "READBACK setup"}
    puts $fp {check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
    puts $fp {puts "READBACK done"}
    close $fp
    set log $logs/readback_${level}_${mode}_$corner.log
    if {[catch {exec sta -no_init -no_splash -exit $check > $log 2>@1} message]} {
      fail "read-back of $file in sta: $message (log $log)"
    }
    set fp [open $log]
    set readback [read $fp]
    close $fp
    # Only what follows the libraries and the netlist counts: the read itself must be silent, and check_setup
    # may report only as many unconstrained endpoints as with the mode's own SDC.
    set readback [string range $readback [string first "READBACK sdc" $readback] end]
    set problems [regexp -all -inline -line {^.*(Warning|Error|STA-\d+|no clock|loop|clock).*$} \
      [regsub -all -line {^(READBACK (clocks|propagated) .*|Warning: There (are|is) \d+ unconstrained endpoints?\.)$} $readback ""]]
    set read_unconstrained [expr {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $readback -> count] ? $count : 0}]
    if {$read_unconstrained != $unconstrained} {
      fail "read-back of $file in sta: $read_unconstrained unconstrained endpoints, against $unconstrained with [dict get $modes $mode] (log $log)"
    }
    if {[llength $problems] || ![regexp -line {^READBACK done$} $readback]} {
      fail "read-back of $file in sta: [expr {[llength $problems] ? [lindex $problems 0] : {did not finish}}] (log $log)"
    }
    regexp -line {^READBACK clocks (.*)$} $readback -> read_clocks
    set expected [lsort [concat [dict keys $clocks] [lmap clock [dict keys $clocks] { string cat $clock _io }]]]
    if {$read_clocks ne $expected} {
      fail "read-back of $file in sta has clocks $read_clocks, not $expected"
    }
    file delete $check
    puts "handoff: $file reads back alone in sta with $out/$level.v, clocks $read_clocks, $read_unconstrained unconstrained endpoints as with [dict get $modes $mode] ([elapsed])"
  }
  exit 0
}

# CHECK AND README
if {$step eq "check"} {
  set modes [mode_sdcs]
  set expected [list $level.v ${level}_lvs.v $level.spef $level.lef]
  foreach corner $corners {
    lappend expected ${level}_$corner.lib
    foreach mode [dict keys $modes] {
      lappend expected ${level}_${mode}_$corner.sdc
    }
  }
  set optional [list $level.gds ${level}_pins.csv ${level}_pins.rst ${level}_spares.csv]
  set missing {}
  foreach name $expected {
    if {![file exists $out/$name] || [file size $out/$name] == 0} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "$out lacks [join $missing {, }]"
  }
  set fp [open $out/netlist.txt]
  set netlist_lines [read -nonewline $fp]
  close $fp
  set fp [open $out/README w]
  puts $fp "Hand-off views of $level, generated by scripts/handoff.tcl (scripts/handoff.mk) from $db_file and $spef_file."
  puts $fp "Nothing here is edited by hand; the make target handoff builds it again."
  puts $fp ""
  puts $fp $netlist_lines
  puts $fp "$level.lef: abstract (write_abstract_lef -bloat_occupied_layers), written in the typical session."
  puts $fp "${level}_CORNER.lib: timing model (write_timing_model) at each of [join $corners {, }], one corner a session, from the functional constraints without driving cells and with the scan controls free."
  if {$level eq "apc_bank"} {
    puts $fp "${level}_CORNER.lib: its setup and hold values hold for a sharp input edge; each scan input carries max_transition 60 ps (flow/scan_input_slew.tcl), since a delay cell at the port makes its timing depend on the slew. The other inputs carry no such limit, so a slow edge into them is seen only by flat timing."
  }
  puts $fp "${level}_MODE_CORNER.sdc: stand-alone constraints of each mode ([join [dict keys $modes] {, }]); port delays on virtual clocks CLOCK_io whose set_clock_latency is the mean clock arrival at the registers at that corner; each was read back alone in sta with $level.v."
  foreach name $optional {
    if {[file exists $out/$name]} {
      set what [dict get {gds "layout, copied from the flow" pins.csv "pin order (scripts/pin_order.tcl)" pins.rst "pin order table (scripts/pin_order.tcl)" spares.csv "spare-cell map (scripts/spare_map.tcl)"} [regsub "^${level}\[._\]" $name ""]]
      puts $fp "$name: $what."
    } else {
      puts $fp "$name: not built."
    }
  }
  puts $fp ""
  foreach name [lsort [glob -directory $out -tails *]] {
    if {$name eq "README" || [file isdirectory $out/$name]} continue
    puts $fp [format "%12d %s" [file size $out/$name] $name]
  }
  close $fp
  puts "handoff: $out complete, [llength $expected] views ([elapsed])"
  exit 0
}
