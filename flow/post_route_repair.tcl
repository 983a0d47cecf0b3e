# POST-ROUTE REPAIR OF EITHER LEVEL
# Sourced by flow/repair.tcl (apc_bank) and flow/apc_top/repair.tcl (apc_top)
# once the level's routed database 5_route.odb is loaded with its constraints,
# in $stage_dir beside 5_route.spef. It writes 5_route_repair.odb when there is
# nothing to repair, and otherwise 5_repair_placed.odb with the list of nets to
# route again, 5_repair_nets.txt, for flow/reroute.sh.
#
# The level sets repair_setup_below, the setup slack at SS below which setup is
# repaired, and repair_setup_margin, the margin that the repair then aims at.

set block [ord::get_db_block]
file mkdir $stage_dir/reports

# POST-ROUTE REPAIR
# Only what the extracted wires still show is repaired here: setup and hold
# misses, and slew or capacitance violations. Everything else is built in its
# own stage before routing. With nothing to
# repair, the routed database passes through unchanged. Otherwise the changed
# database and its changed nets are written, and flow/reroute.tcl routes those
# nets in a session of its own.
#
# The repair reads the extracted wires of the extraction stage, through a SPEF
# for each corner. An extraction in this session would drop the router's
# patches, and an incremental route then found 411,568 violations in its first
# pass (top-route-4).
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/5_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
# The fanout count is left out: sta::max_fanout_violation_count crashed in CheckFanouts on the
# routed top of clean-4. The sign-off command's electrical check still judges fanout.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "repair: setup WNS %.1f ps, hold WNS %.1f ps, %d slew or capacitance violations" \
  $setup_wns $hold_wns $electrical]
if {$setup_wns >= $repair_setup_below && $hold_wns >= 0 && $electrical == 0} {
  puts "repair: nothing to repair"
  write_db $stage_dir/5_route_repair.odb
  return
}

# Every placed cell is locked, so that legalization moves only the new cells.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# CONNECTIONS BEFORE THE REPAIR
proc connections {net} {
  set pins [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set old_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set old_nets [$net getName] [connections $net]
  }
}

# REPAIR
# Hold gets 6 ps of margin on the extracted wires, the part of the gap to flat
# timing across the levels that a level alone does not see.
if {$electrical} {
  repair_design
}

# repair_design sizes by wire-load estimates in a routed session (EST-0027),
# and left a driver into a bank input at 343.7 ps against its 320 ps limit on
# the extracted wires of trial-top-6; the bank, which had no post-route repair,
# kept a driver at 325 ps in clean-6. Each driver that the extracted wires
# still show over its slew limit is therefore upsized, one drive strength at a
# time, for up to three rounds.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc next_size {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)(_ASAP7_75t_.*)$} $master -> base drive flag flavor]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${base}x*${flavor}] {
    set name [get_property $cell name]
    if {[regexp "^${base}x(\\d+)${flag}${flavor}\$" $name -> other] && $other > $drive &&
        ($best eq "" || $other < $best_drive) && ![get_property $cell dont_use]} {
      set best $cell
      set best_drive $other
    }
  }
  return $best
}

foreach round {1 2 3} {
  set violators [slew_violators]
  if {![llength $violators]} break
  foreach pin $violators {
    set inst [get_cells -of_objects [get_pins $pin]]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    set larger [next_size $master]
    if {$larger eq ""} {
      puts "repair: no larger size of $master for $pin"
      continue
    }
    replace_cell $inst $larger
    puts "repair: $pin over its slew limit, [get_full_name $inst] from $master to [get_property $larger name]"
  }
}
puts "repair: [llength [slew_violators]] slew violations left on the extracted wires"

if {$setup_wns < $repair_setup_below} {
  repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
}
if {$hold_wns < 6} {
  repair_timing -hold -hold_margin 6 -max_buffer_percent 2
}
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "repair: [llength $new_insts] new cells"

# CHANGED NETS
# A net is routed again when its connections changed, or when one of its cells
# is new, resized or moved.
set changed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [connections $net]} {
    dict set changed $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] &&
      [dict get $old_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
puts "repair: [dict size $changed] nets to route again"

set listing [open $stage_dir/5_repair_nets.txt w]
puts $listing [join [lsort [dict keys $changed]] \n]
close $listing
write_db $stage_dir/5_repair_placed.odb
