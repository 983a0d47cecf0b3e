# Usage: openroad -exit -no_init -threads 4 scripts/check_reserves.tcl, from the
# repository's root, with in the environment:
#   CHECK_LEVEL     apc_bank or apc_top
#   CHECK_DB        the level's routed database (6_final.odb)
#   CHECK_SPEF      the parasitics extracted from it (6_final.spef)
#   CHECK_CHANGE    optional: a Tcl file sourced after the constraints and the
#                   parasitics are read, for the self-test
#   CHECK_VARS      optional: the level's ORFS settings file (default
#                   build/flow/orfs/objects/asap7/LEVEL/base/vars.tcl)
#   CHECK_BANK_LIB  optional, top only: the bank's slow Liberty view (default
#                   build/flow/apc_bank/views/apc_bank_slow.lib)
#
# B STEPPING RESERVES
# For the B stepping's two metal changes, the base keeps 80 ps of setup slack
# at SS (Aldan-APC design review, rows R6 and R8):
# - change 1, bank loop: the paths through the booking selects
#   u_check.select_{new,old}_{buy,sell} of apc_bank, which the clamp drives low;
# - change 2, top: in each of the 8 ports, the local-reject (reject_valid),
#   bank-valid (rq_valid) and reason (reject_reason) paths into the route
#   register, which gain the halt term, and every path through the nets that
#   the change's gates join: the disabled reject (to any endpoint, clock gate
#   enables included) and the stage 2 opcode bits; in the bridge, the control
#   register's write terms and read data bit 1.
# The check reads the routed database with its extracted parasitics at the
# slow corner only, one corner a session as the flows' views do, and prints one
# line a path group:
#   reserve: LEVEL PATH SLACK ps PASS|FAIL
# A select net, a register, a D pin or a timed path that is not found fails its
# group, and so does a clock that is not propagated or a constraint that
# matches nothing, and a check that cannot be made at all (a missing file,
# clock or parasitics) fails as a whole. The last line is RESERVES PASS or
# RESERVES FAIL n, and a failure ends the session with an error, so openroad
# exits non-zero.

set reserve_ps 80.0

# A check that cannot be made fails as a whole, with the reason.
proc stop {message} {
  puts "reserves: FAIL $message"
  puts "RESERVES FAIL 1"
  error $message
}

set level ""
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
if {$level ni {apc_bank apc_top}} {
  stop "CHECK_LEVEL is '$level', not apc_bank or apc_top"
}
foreach name {CHECK_DB CHECK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  if {![file readable $::env($name)]} {
    stop "$name $::env($name) is missing"
  }
}

# SETTINGS
# Library lists come from the level's ORFS settings, as in the flows.
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set vars build/flow/orfs/objects/asap7/$level/base/vars.tcl
if {[info exists ::env(CHECK_VARS)] && $::env(CHECK_VARS) ne ""} {
  set vars $::env(CHECK_VARS)
}
if {![file readable $vars]} {
  stop "the settings file $vars is missing"
}
source $vars

# LIBRARIES
# The slow corner only. At the top the bank is a macro timed through its slow
# view, which the bank flow writes from its own routed database.
set libraries $::env(SLOW_LIB_FILES)
if {$level eq "apc_top"} {
  set bank_lib build/flow/apc_bank/views/apc_bank_slow.lib
  if {[info exists ::env(CHECK_BANK_LIB)] && $::env(CHECK_BANK_LIB) ne ""} {
    set bank_lib $::env(CHECK_BANK_LIB)
  }
  if {![file readable $bank_lib]} {
    stop "the bank's slow view $bank_lib is missing"
  }
  lappend libraries $bank_lib
}
source $::env(PLATFORM_TCL)
define_corners slow
foreach lib $libraries {
  read_liberty -corner slow $lib
}

# DESIGN
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "$::env(CHECK_DB) holds [$block getName], not $level"
}
# Every cell master with logic must have a timing view at this corner.
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  dict set masters [$master getName] 1
}
set unlinked {}
foreach name [dict keys $masters] {
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    lappend unlinked $name
  }
}
if {[llength $unlinked]} {
  stop "cells without a slow timing view: $unlinked"
}
puts "reserves: $level, [dict size $masters] cell masters, each with a slow timing view"

# PARASITICS
# The routed database's extracted parasitics, read before the constraints as
# sign-off reads them, so that the port budgets' reference register (the one
# nearest the mean clock arrival) is chosen on the extracted wires. A SPEF
# that names a net or pin that the database lacks belongs to another build
# and stops the check. The
# drivers left without parasitics (clock tree dummy loads, spare gates and tie
# cells, whose outputs drive no wire) are listed, and a judged path that runs
# through one of them fails.
sta::redirect_string_begin
set spef_failed [catch {read_spef $::env(CHECK_SPEF)} spef_error]
set spef_log [sta::redirect_string_end]
puts -nonewline $spef_log
if {$spef_failed} {
  stop "reading $::env(CHECK_SPEF) failed: $spef_error"
}
if {[regexp -line {^.*not found.*$} $spef_log message]} {
  stop "$::env(CHECK_SPEF) does not match $::env(CHECK_DB): $message"
}

# CONSTRAINTS
# The level's functional constraints, read as its flow reads them after the
# clock tree is built: with ::clock_tree_built set, the constraints propagate
# the clocks and the port budgets follow the mean clock arrival. A constraint
# that matches nothing stops the check. The scan controls stay free as in the
# flow, which can only add paths, and at the top their own paths are bounded
# by half a shift period as there.
set ::clock_tree_built 1
set grade 850
if {[info exists ::env(CHECK_GRADE)] && $::env(CHECK_GRADE) ne ""} {
  set grade $::env(CHECK_GRADE)
}
switch -- $grade {
  850 { set sdc constraints/${level}_func.sdc }
  900 { set sdc constraints/${level}_900_func.sdc }
  default { stop "CHECK_GRADE must be 850 or 900, not $grade" }
}
puts "reserves: $level at the $grade MHz grade, from $sdc"
# The read's messages are caught to be searched, and an error in the read
# still stops the check.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} sdc_error]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_failed} {
  stop "reading $sdc failed: $sdc_error"
}
if {[regexp -line {^.*(STA-\d+).*not found.*$} $sdc_log message]} {
  stop "constraint matches nothing: $message"
}
foreach control {scan_en test_mode} {
  unset_case_analysis [get_ports $control]
  if {$level eq "apc_top"} {
    set_max_delay 5000 -from [get_ports $control]
  }
}
set clocks 0
foreach clock [sta::all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  incr clocks
  if {![$clock is_propagated]} {
    stop "clock [sta::get_name $clock] is not propagated after reading $sdc"
  }
}
if {$clocks == 0} {
  stop "$sdc defines no clock"
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  stop "the time unit is [sta::unit_scale time] s, not 1 ps"
}

# The wires are read again after the constraints, for the loads that they set.
read_spef $::env(CHECK_SPEF)
sta::redirect_string_begin
set annotation_failed [catch {report_parasitic_annotation -report_unannotated} annotation_error]
set annotation [sta::redirect_string_end]
if {$annotation_failed} {
  stop "report_parasitic_annotation failed: $annotation_error"
}
set unannotated -1
set partial -1
set bare_drivers [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set bare_drivers $name 1
  } elseif {[string trim $line] ne ""} {
    stop "unparsed line in the parasitic annotation report: $line"
  }
}
if {$unannotated < 0 || $partial < 0 || [dict size $bare_drivers] != $unannotated + $partial} {
  puts $annotation
  stop "the parasitic annotation report could not be read"
}
puts "reserves: $level parasitics from $::env(CHECK_SPEF), $unannotated drivers without them\
  and $partial in part"

# SELF-TEST INPUT
if {[info exists ::env(CHECK_CHANGE)] && $::env(CHECK_CHANGE) ne ""} {
  puts "reserves: $level sourcing $::env(CHECK_CHANGE)"
  source $::env(CHECK_CHANGE)
}

# PATH GROUPS
set failures 0
set checked 0
set worst {}

proc judge {path slack detail} {
  global level reserve_ps failures checked
  incr checked
  if {$slack eq ""} {
    incr failures
    puts "reserve: $level $path none ps FAIL $detail"
    return
  }
  set verdict [expr {$slack >= $reserve_ps ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "reserve: %s %s %.1f ps %s %s" $level $path $slack $verdict $detail]
}

# The worst setup path of a list, or nothing.
proc worst_slack {paths} {
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# The drivers on a path that have no parasitics.
proc bare_on {path} {
  global bare_drivers
  set bare {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[dict exists $bare_drivers $name]} {
      lappend bare $name
    }
  }
  return $bare
}

if {$level eq "apc_bank"} {
  # Change 1: every path through each booking select of the check-and-book
  # pipeline.
  foreach select {select_new_buy select_old_buy select_new_sell select_old_sell} {
    set net [get_nets -quiet u_check.$select]
    if {[llength $net] != 1} {
      judge $select "" "net u_check.$select not found"
      continue
    }
    set paths [find_timing_paths -through $net -path_delay max -sort_by_slack]
    set slack [worst_slack $paths]
    if {$slack eq ""} {
      judge $select "" "no timed path through u_check.$select"
      continue
    }
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    set bare [bare_on [lindex $paths 0]]
    if {[llength $bare]} {
      judge $select "" "worst path through u_check.$select has drivers without parasitics: $bare"
      continue
    }
    judge $select $slack "from $start through u_check.$select to $end"
    lappend worst [list $slack $select $start [get_full_name $net] $end]
  }
} else {
  # Change 2: in each port, every D pin of the route register's group must
  # have a timed setup path, and the group's worst path is judged.
  # Every path through a net that a gate of the change joins, to any endpoint.
  proc judge_through {name nets} {
    if {[llength $nets] == 0} {
      judge $name "" "net not found"
      return
    }
    set paths [find_timing_paths -through $nets -path_delay max -sort_by_slack]
    set slack [worst_slack $paths]
    if {$slack eq ""} {
      judge $name "" "no timed path through [get_full_name [lindex $nets 0]]"
      return
    }
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    set bare [bare_on [lindex $paths 0]]
    if {[llength $bare]} {
      judge $name "" "worst path through [get_full_name [lindex $nets 0]] has drivers without parasitics: $bare"
      return
    }
    judge $name $slack "from $start to $end"
    global worst
    lappend worst [list $slack $name $start {} $end]
  }

  set groups {local-reject reject_valid 1 bank-valid rq_valid 4 reason reject_reason 3}
  for {set port 0} {$port < 8} {incr port} {
    # The halt's OR2 takes over every load of the disabled reject, and its AND3
    # loads the opcode register's outputs.
    judge_through "port$port/disabled-net" [get_nets -quiet "g_port\[$port\].u_port.disabled_reject"]
    set opcode {}
    foreach bit {21 22} {
      lappend opcode {*}[get_pins -quiet -of_objects [get_cells -quiet "g_port\[$port\].u_port.s2_order\[$bit\]*"] \
        -filter "direction == output"]
    }
    if {[llength $opcode] != 2} {
      judge "port$port/opcode" "" "[llength $opcode] opcode register outputs, 2 expected"
    } else {
      judge_through "port$port/opcode" $opcode
    }

    foreach {path register count} $groups {
      set name "port$port/$path"
      set pattern "g_port\[$port\].u_port.${register}*"
      set registers [get_cells -quiet $pattern]
      set pins [get_pins -quiet -of_objects $registers -filter "name == D"]
      if {[llength $registers] != $count || [llength $pins] != $count} {
        judge $name "" "[llength $registers] registers $pattern with [llength $pins] D pins, $count expected"
        continue
      }
      set paths [find_timing_paths -to $pins -path_delay max -sort_by_slack \
        -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
      set ends {}
      foreach found $paths {
        lappend ends [get_full_name [get_property $found endpoint]]
      }
      set untimed {}
      foreach pin $pins {
        if {[get_full_name $pin] ni $ends} {
          lappend untimed [get_full_name $pin]
        }
      }
      if {[llength $untimed]} {
        judge $name "" "no timed path to [join $untimed {, }]"
        continue
      }
      set bare {}
      foreach found $paths {
        lappend bare {*}[bare_on $found]
      }
      if {[llength $bare]} {
        judge $name "" "paths with drivers without parasitics: [lsort -unique $bare]"
        continue
      }
      set slack [worst_slack $paths]
      set start [get_full_name [get_property [lindex $paths 0] startpoint]]
      judge $name $slack "from $start to [lindex $ends 0], worst of $count D pins"
      lappend worst [list $slack $name $start {} [lindex $ends 0]]
    }
  }

  # The halt register's write terms load the enable register's write select,
  # core reset term and data bit 1, and bit 1 of the read data gains an OR2 in
  # front of its register.
  set enable_flop [get_cells -quiet {u_bridge.enable$*}]
  set enable_d [get_pins -quiet -of_objects $enable_flop -filter "name == D"]
  set write_nets {}
  if {[llength $enable_d] == 1} {
    set own [get_nets -of_objects [get_pins -of_objects $enable_flop -filter "direction == output"]]
    set next_state [get_pins -of_objects [get_nets -of_objects $enable_d] -filter "direction == output"]
    # Hold buffers in front of the register are passed over.
    while {[llength $next_state] == 1 &&
           [regexp {^(BUF|HB)} [get_property [get_lib_cells -of_objects [get_cells -of_objects $next_state]] name]]} {
      set input [get_pins -of_objects [get_cells -of_objects $next_state] -filter "direction == input"]
      set next_state [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $next_state] -filter "direction == input"] {
      set net [get_nets -of_objects $pin]
      if {[get_full_name $net] ni [lmap item $own {get_full_name $item}]} {
        lappend write_nets $net
      }
    }
  }
  lappend write_nets {*}[get_nets -quiet {cf_wdata[1]}]
  if {[llength $write_nets] < 3} {
    judge "bridge/control-write" "" "enable register or its write terms not found"
  } else {
    judge_through "bridge/control-write" $write_nets
  }
  set read_d [get_pins -quiet -of_objects [get_cells -quiet {u_bridge.core_read_data[1]$*}] -filter "name == D"]
  if {[llength $read_d] != 1} {
    judge "bridge/read-data-1" "" "[llength $read_d] read data bit 1 registers, 1 expected"
  } else {
    set paths [find_timing_paths -to $read_d -path_delay max -sort_by_slack]
    set slack [worst_slack $paths]
    if {$slack eq ""} {
      judge "bridge/read-data-1" "" "no timed path to [get_full_name $read_d]"
    } else {
      set start [get_full_name [get_property [lindex $paths 0] startpoint]]
      judge "bridge/read-data-1" $slack "from $start to [get_full_name $read_d]"
      lappend worst [list $slack "bridge/read-data-1" $start {} [get_full_name $read_d]]
    }
  }
}

# The worst judged path in full, as the level's timing report shows it. A
# path found earlier is found again by name, since the timer frees the paths of
# one search at the next.
if {[llength $worst]} {
  lassign [lindex [lsort -real -index 0 $worst] 0] slack name start net end
  puts "reserves: $level worst path group $name"
  set from [get_pins -quiet $start]
  if {$from eq ""} {
    set from [get_ports $start]
  }
  set through {}
  if {$net ne ""} {
    set through [list -through [get_nets $net]]
  }
  report_checks -path_delay max -from $from {*}$through -to [get_pins $end] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

if {$checked == 0} {
  incr failures
  puts "reserve: $level no path group checked FAIL"
}
if {$failures} {
  puts "RESERVES FAIL $failures"
  error "$failures of $checked B stepping reserves on $level are below $reserve_ps ps or not found"
}
puts "RESERVES PASS"
