# Spare-cell map of one level, from its final database.
# Usage: openroad -exit -no_init -threads 1 scripts/spare_map.tcl, from the repository's root, with in the
# environment SPARE_MAP_DB (the final .odb) and SPARE_MAP_CSV (the file to write).
#
# The spare scripts of both levels (flow/spares.tcl, flow/apc_top/spares.tcl) name each group spare_NN, its
# cells spare_NN_SUFFIX (tie, flop_0, flop_1, then the gates) and its tie net spare_NN_low, which the group's
# tie cell drives and every gate input and flop D pin is placed on. Groups are found by that naming.
#
# The CSV has one 'cell' row for each cell of a group: instance, master, placed location (lower left) in um,
# and its state:
#   tie      the group's tie cell, still driving the group's tie net
#   tied     a gate whose every input is on the group's tie net and whose output drives nothing, or a flop
#            whose D pin is on the group's tie net (its clock, scan enable and scan chain pins are joined as
#            the flow placed them)
#   used     anything else: the cell has been taken into the logic; a tie cell whose net also feeds logic
# a 'load' row for each logic cell input that an ECO has put on a group's tie net as a constant low (instance/pin,
# master, location), and one 'group' row for each group: its cell count, tied and used counts and the centre of
# its cells.
#
# An instance named spare_* that belongs to no group, a spare cell on another group's tie net, a logic cell that
# drives a tie net, a group without
# cells, without its tie net or without its tie cell, stops the script with an error, and no map is written.

proc fail {message} {
  puts "SPARE MAP FAIL $message"
  exit 1
}

foreach name {SPARE_MAP_DB SPARE_MAP_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(SPARE_MAP_DB)]} {
  fail "database $::env(SPARE_MAP_DB) is missing"
}
read_db $::env(SPARE_MAP_DB)
set block [ord::get_db_block]
# SPARE_MAP_CHANGE names a script that edits the database first, for the self-test.
if {[info exists ::env(SPARE_MAP_CHANGE)] && $::env(SPARE_MAP_CHANGE) ne ""} {
  source $::env(SPARE_MAP_CHANGE)
}
set dbu [$block getDefUnits]
set design [$block getName]

proc um {value} {
  return [format "%.3f" [expr {double($value) / $::dbu}]]
}

# GROUPS
# Every instance named spare_* and every net named spare_*_low.
set errors {}
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare* $name]} {
    continue
  }
  if {![regexp {^(spare_\d+)_([a-z0-9]+_\d+|tie|flop_\d+)$} $name -> group suffix]} {
    lappend errors "spare cell $name is in no group: its name does not follow spare_NN_SUFFIX"
    continue
  }
  dict lappend groups $group $inst
}
set tie_nets {}
foreach net [$block getNets] {
  if {[regexp {^(spare_\d+)_low$} [$net getName] -> group]} {
    dict set tie_nets $group $net
    if {![dict exists $groups $group]} {
      lappend errors "group $group has a tie net and no cells"
    }
  }
}
dict for {group insts} $groups {
  if {![dict exists $tie_nets $group]} {
    lappend errors "group $group has no tie net ${group}_low"
  }
}
if {![dict size $groups]} {
  lappend errors "no spare group found in $design"
}

# A spare cell whose input sits on a group's tie net belongs to that group. A
# logic cell's input on it takes the group's tie cell as a constant low, as an
# ECO may do: it is listed as a 'load' row, and the tie cell counts as used.
set loads {}
dict for {group net} $tie_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match ${group}_* $name]} {
      continue
    }
    if {[string match spare* $name]} {
      lappend errors "$name/[[$iterm getMTerm] getName] is on the tie net of $group but is not in that group"
    } elseif {[$iterm isInputSignal]} {
      dict lappend loads $group $iterm
    } else {
      lappend errors "$name/[[$iterm getMTerm] getName] drives the tie net of $group"
    }
  }
}

# CELLS
proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "input" && [$iterm isInputSignal] || $direction eq "output" && [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set rows {}
set summaries {}
set totals {cells 0 tied 0 used 0}
foreach group [lsort -dictionary [dict keys $groups]] {
  if {![dict exists $tie_nets $group]} {
    continue
  }
  set tie_net "${group}_low"
  set insts [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict get $groups $group]]
  set tied 0
  set used 0
  set has_tie 0
  set xs {}
  set ys {}
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend errors "$name is not placed"
      continue
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set inputs [signal_iterms $inst input]
    set outputs [signal_iterms $inst output]
    if {[string match ${group}_tie $name]} {
      set has_tie 1
      set state [expr {[llength $outputs] && [net_name [lindex $outputs 0]] eq $tie_net ? "tie" : "used"}]
      if {$state eq "tie" && [dict exists $loads $group]} {
        set state used
      }
    } elseif {[string match ${group}_flop_* $name]} {
      set d [lsearch -all -inline -glob [lmap iterm $inputs { list [[$iterm getMTerm] getName] [net_name $iterm] }] {D *}]
      if {![llength $d]} {
        lappend errors "spare flop $name ($master) has no D pin"
        continue
      }
      set state [expr {[lindex $d 0 1] eq $tie_net ? "tied" : "used"}]
    } else {
      set state tied
      foreach iterm $inputs {
        if {[net_name $iterm] ne $tie_net} {
          set state used
        }
      }
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set state used
        }
      }
    }
    if {$state eq "used"} {
      incr used
    } elseif {$state eq "tied"} {
      incr tied
    }
    lappend rows [list cell $group $name $master [um $x] [um $y] $state]
  }
  if {!$has_tie} {
    lappend errors "group $group has no tie cell ${group}_tie"
  }
  if {![llength $xs]} {
    lappend errors "group $group has no placed cells"
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {[dict exists $loads $group]} {
    foreach iterm [lsort -dictionary -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
      [dict get $loads $group]] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend rows [list load $group "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName] \
        [um $x] [um $y] "tied low"]
    }
  }
  lappend rows [list group $group "" "" [um $cx] [um $cy] "" [llength $insts] $tied $used]
  dict incr totals cells [llength $insts]
  dict incr totals tied $tied
  dict incr totals used $used
}

if {[llength $errors]} {
  foreach error $errors {
    puts "SPARE MAP FAIL $error"
  }
  exit 1
}

set digest [lindex [exec sha256sum $::env(SPARE_MAP_DB)] 0]
file mkdir [file dirname $::env(SPARE_MAP_CSV)]
set out [open $::env(SPARE_MAP_CSV) w]
puts $out "# Spare-cell map of $design, generated by scripts/spare_map.tcl from $::env(SPARE_MAP_DB) (sha256 $digest); do not edit."
puts $out "# [dict size $groups] groups, [dict get $totals cells] cells: [dict get $totals tied] tied as placed, [dict get $totals used] used, the rest tie cells. x and y: a cell's placed lower-left corner, a group's mean cell centre, in um."
puts $out "kind,group,instance,master,x_um,y_um,state,cells,tied,used"
foreach row $rows {
  puts $out [join [concat $row [lrepeat [expr {10 - [llength $row]}] ""]] ,]
}
close $out
puts "spare map: $design, [dict size $groups] groups, [dict get $totals cells] cells, [dict get $totals tied] tied, [dict get $totals used] used, in $::env(SPARE_MAP_CSV)"
