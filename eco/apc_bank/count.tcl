set gate_limit 30
set flop_limit 1
set report_file $::env(ECO_COUNT_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc say {line} {
  puts $line
  puts $::report $line
}

# DATABASES
# The routed base and the changed bank, each in a database of its own.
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
# A spare gate is in use once an input leaves its group's tie net or its
# output drives a net. A spare flop is in use once its data input leaves the
# tie net, since its clock, scan enable and scan chain are connected from the
# start.
proc is_spare {inst} {
  expr {[regexp {^spare_\d+_} [$inst getName]] && ![string match *_tie [$inst getName]]}
}

proc is_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc in_use {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
        return 1
      }
    } elseif {![is_flop $inst] && $net ne "NULL"} {
      return 1
    }
  }
  return 0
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
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

# GATES AND FLOPS
set gates 0
set flops 0
set spares 0
foreach inst [$changed getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  incr spares
  if {![in_use $inst]} {
    continue
  }
  set old [$base findInst [$inst getName]]
  if {$old ne "NULL" && [in_use $old]} {
    continue
  }
  if {[is_flop $inst]} {
    incr flops
  } else {
    incr gates
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
  }
  say [format "COUNT SPARE %-20s %-20s %s" [$inst getName] [[$inst getMaster] getName] $pins]
}

# OTHER CELLS
# Outside the spares a cell may only have inputs moved to other nets. A moved
# output would put a working gate to a new use.
set moved_inputs 0
set moved_outputs 0
foreach inst [$changed getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]]} {
    continue
  }
  set old [$base findInst [$inst getName]]
  if {$old eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set old_net [[$old findITerm $pin] getNet]
    set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set was [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}]
    if {$now eq $was} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr moved_outputs
      say "count: output [$inst getName]/$pin moved from $was to $now"
    } else {
      incr moved_inputs
      say "count: input [$inst getName]/$pin moved from $was to $now"
    }
  }
}

say "count: $spares spares, $moved_inputs inputs of other cells moved"
say "count: cells added $added, removed $removed, resized $resized, moved $moved, outputs moved $moved_outputs"
say "ECO GATES $gates"
say "ECO FLOPS $flops"
if {$gates > $gate_limit || $flops > $flop_limit || $added || $removed || $resized || $moved || $moved_outputs} {
  say "COUNT FAIL: $gates gates and $flops flops against $gate_limit and $flop_limit, or a cell other than a spare changed"
  close $report
  error "count: the change is over its budget or changes more than connections"
}
say "COUNT PASS: $gates gates and $flops flops, within $gate_limit and $flop_limit"
close $report
