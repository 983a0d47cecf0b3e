set gate_limit 30
set flop_limit 1
set report_file $::env(ECO_COUNT_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

# DATABASES
# The routed base and the changed database, each in a database of its own.
proc open_block {path} {
  if {![file readable $path]} {
    error "count: $path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set base [open_block $::env(ECO_BASE_DB)]
set changed [open_block $::env(ECO_DB)]
say "count: base $::env(ECO_BASE_DB), changed $::env(ECO_DB)"

# SPARES
# A spare gate is in use once an input leaves its group's tie net or its output
# drives a net, a spare flop once its data input leaves the tie net. A flop's
# clock, scan enable and scan chain are its own from the start.
proc spare_use {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> group
  set flop [string match SDF* [[$inst getMaster] getName]]
  set pins {}
  set in_use 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {[$iterm isInputSignal]} {
      if {$pin in {CLK SE SI}} continue
      if {$name ne "${group}_low"} {
        set in_use 1
      }
    } elseif {!$flop && $net ne "NULL"} {
      set in_use 1
    }
    lappend pins $pin $name
  }
  return [list $in_use $flop $pins]
}

# SELF-TEST INPUT
if {[info exists ::env(ECO_COUNT_CHANGE)] && $::env(ECO_COUNT_CHANGE) ne ""} {
  say "count: sourcing $::env(ECO_COUNT_CHANGE)"
  source $::env(ECO_COUNT_CHANGE)
}

# INSTANCES
# Every instance keeps its master, place and orientation, and none is added
# or removed.
proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set table [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $table
}
set base_cells [cell_table $base]
set changed_cells [cell_table $changed]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name entry} $changed_cells {
  if {![dict exists $base_cells $name]} {
    incr added
    say "count: added $name"
    continue
  }
  set old [dict get $base_cells $name]
  if {[lindex $old 0] ne [lindex $entry 0]} {
    incr resized
    say "count: resized $name [lindex $old 0] to [lindex $entry 0]"
  } elseif {$old ne $entry} {
    incr moved
    say "count: moved $name from [lrange $old 1 end] to [lrange $entry 1 end]"
  }
}
dict for {name entry} $base_cells {
  if {![dict exists $changed_cells $name]} {
    incr removed
    say "count: removed $name"
  }
}

set gates 0
set flops 0
set spare_count 0
foreach inst [$changed getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_\d+_} $name] || [string match *_tie $name]} continue
  incr spare_count
  lassign [spare_use $inst] in_use flop pins
  if {!$in_use} continue
  set old [$base findInst $name]
  if {$old ne "NULL" && [lindex [spare_use $old] 0]} {
    say "count: $name was in use in the base already"
    continue
  }
  if {$flop} {
    incr flops
  } else {
    incr gates
  }
  say [format "COUNT SPARE %-20s %-20s %s" $name [[$inst getMaster] getName] $pins]
}

# OTHER CELLS
# Outside the spares a cell may only have its inputs moved to other nets. A
# changed output net means that a working gate was put to a new use.
set rewired_inputs 0
set new_outputs 0
foreach inst [$changed getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_\d+_} $name]} continue
  set old [$base findInst $name]
  if {$old eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set old_net [[$old findITerm [[$iterm getMTerm] getName]] getNet]
    set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set was [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}]
    if {$now eq $was} continue
    if {[$iterm isOutputSignal]} {
      incr new_outputs
      say "count: output $name/[[$iterm getMTerm] getName] moved from $was to $now"
    } else {
      incr rewired_inputs
    }
  }
}

say "count: $spare_count spares, $rewired_inputs other cells' inputs moved"
say "count: cells added $added, removed $removed, resized $resized, moved $moved, outputs moved $new_outputs"
say "ECO GATES $gates"
say "ECO FLOPS $flops"
set failed [expr {$gates > $gate_limit || $flops > $flop_limit || $added || $removed || $resized || $moved || $new_outputs}]
if {$failed} {
  say "COUNT FAIL: $gates gates and $flops flops against $gate_limit and $flop_limit, or a cell other than a spare changed"
  close $report
  error "count: the change is over its budget or changes more than spare connections"
}
say "COUNT PASS: $gates gates and $flops flops, within $gate_limit and $flop_limit"
close $report
