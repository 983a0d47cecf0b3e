# POST-ROUTE REPAIR OF EITHER LEVEL
# Sourced by flow/repair.tcl (apc_bank) and flow/apc_top/repair.tcl (apc_top)
# once the level's routed database 5_route.odb is loaded with its constraints,
# in $stage_dir beside 5_route.spef. It writes 5_route_repair.odb when there is
# nothing to repair or when every change kept its cells' footprints, and
# otherwise 5_repair_placed.odb with the list of nets to route again,
# 5_repair_nets.txt, for flow/reroute.sh.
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
# for each corner: once before the constraints (the level's load.tcl, from
# input_spef), so that the port budgets' reference register is chosen on
# them as in sign-off, and again here, after the loads that the constraints
# set. An extraction in this session would drop the router's
# patches, and an incremental route then found 411,568 violations in its first
# pass (top-route-4).
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/5_route.spef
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

# LEVEL STEPS
# A level may define level_clock_balance, which corrects its clock feeds on
# the extracted wires before the repair and returns the number of cells that
# it added (flow/apc_top/clock_balance.tcl).
set balanced 0
if {[llength [info procs ::level_clock_balance]]} {
  set balanced [::level_clock_balance]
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
if {!$balanced && $setup_wns >= $repair_setup_below && $hold_wns >= 0 && $electrical == 0} {
  puts "repair: nothing to repair"
  write_db $stage_dir/5_route_repair.odb
  return
}

# Every placed cell that was there before this stage is locked, so that
# legalization moves only the new cells.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# REPAIR
# A threshold-voltage swap keeps a cell's layout and pins, so its wiring stays
# valid and nothing is routed again. Slew and setup are therefore repaired by
# swaps first, and only what they leave by resizing or buffers, whose nets are
# then routed again. Hold gets 6 ps of margin on the extracted wires, the part
# of the gap to flat timing across the levels that a level alone does not see.

# Two masters share a footprint when their sizes and every pin's shapes match.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc same_footprint {first second} {
  set db [ord::get_db]
  set a [$db findMaster $first]
  set b [$db findMaster $second]
  expr {$a ne "NULL" && $b ne "NULL" && [$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight] &&
        [pin_shapes $a] eq [pin_shapes $b]}
}

# The next faster threshold voltage of a master (R, then L, then SL), with
# the same footprint and not barred.
proc faster_flavor {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
    return ""
  }
  set order {R L SL}
  foreach faster [lrange $order [expr {[lsearch $order $flavor] + 1}] end] {
    set cell [get_lib_cells -quiet */${stem}${faster}]
    if {[llength $cell] && ![get_property [lindex $cell 0] dont_use] && [same_footprint $master ${stem}${faster}]} {
      return [lindex $cell 0]
    }
  }
  return ""
}

# repair_design sizes by wire-load estimates in a routed session (EST-0027),
# and left a driver into a bank input at 343.7 ps against its 320 ps limit on
# the extracted wires of trial-top-6; the bank, which had no post-route repair,
# kept a driver at 325 ps in clean-6. The driver of each pin that the extracted
# wires still show over its slew limit is therefore made faster, one step a
# round for up to three rounds: a faster threshold voltage where there is one,
# else the next drive strength.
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

proc slew_drivers {} {
  set drivers {}
  foreach pin [slew_violators] {
    set pin [get_pins $pin]
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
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
  set drivers [slew_drivers]
  if {![llength $drivers]} break
  foreach name $drivers {
    set inst [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    set faster [faster_flavor $master]
    if {$faster eq ""} {
      set faster [next_size $master]
    }
    if {$faster eq ""} {
      puts "repair: no faster master than $master for $name"
      continue
    }
    replace_cell $inst $faster
    puts "repair: a pin of $name's net over its slew limit, from $master to [get_property $faster name]"
  }
}
puts "repair: [llength [slew_violators]] slew violations left on the extracted wires"

# Setup: every driver on the worst path takes the next faster threshold
# voltage, one path at a time, until the worst slack reaches the margin or the
# path has no faster cell left. repair_timing's own swap (-sequence vt_swap)
# stopped with signal 11 in GlobalRouter::addDirtyNet on clean-6's routed bank.
proc worst_setup {} {
  sta::time_sta_ui [sta::worst_slack_cmd max]
}

proc swap_worst_path {} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set swapped 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    set faster [faster_flavor $master]
    if {$faster eq ""} continue
    replace_cell $inst $faster
    puts "repair: setup, [get_full_name $inst] from $master to [get_property $faster name]"
    incr swapped
  }
  return $swapped
}

set round 0
while {[worst_setup] < $repair_setup_margin && $round < 20} {
  incr round
  if {![swap_worst_path]} break
}
puts [format "repair: setup WNS %.1f ps after threshold-voltage swaps in %d rounds" [worst_setup] $round]
if {[worst_setup] < $repair_setup_below} {
  repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
}
if {$hold_wns < 6} {
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin 6 -setup_margin $repair_setup_margin -max_buffer_percent 2
  set_dont_use [get_lib_cells $hold_cells]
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
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] &&
      [dict get $old_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  # A swap to a master of the same footprint, in place, keeps its wiring.
  if {[dict exists $old_insts $name]} {
    lassign [dict get $old_insts $name] old_master old_location
    if {$old_location eq [$inst getLocation] && [same_footprint $old_master [[$inst getMaster] getName]]} {
      incr swapped
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
puts "repair: $swapped cells swapped in place to a master of the same footprint, [dict size $changed] nets to route again"
if {![dict size $changed]} {
  write_db $stage_dir/5_route_repair.odb
  return
}

set listing [open $stage_dir/5_repair_nets.txt w]
puts $listing [join [lsort [dict keys $changed]] \n]
close $listing
write_db $stage_dir/5_repair_placed.odb
