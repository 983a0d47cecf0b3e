# HOLD CELL CENSUS
# Counts the cells that the hold repair added to one level, stage by stage,
# and sorts each by the class of endpoint that it serves. Run by openroad:
#
#   CENSUS_LEVEL=apc_bank CENSUS_STAGES="cts=A.odb route_global=B.odb final=C.odb" \
#   CENSUS_OUT=DIR openroad -exit -no_init scripts/hold_census.tcl
#
# The stages are given in flow order, the last being the database to count.
# A hold cell is an instance that the hold repair named (hold followed by a
# number). It belongs to the first stage whose database holds its name, and is
# counted only if the last database still holds it. Its class comes from the
# chain of hold cells that it sits in, followed forward to the pins that the
# chain drives and back to the pin that drives it:
#
#   scan shift      the chain drives a scan input (SI) or a scan_out port, or
#                   is driven from a scan_in port
#   bank inputs     it drives an input pin of a hardened apc_bank
#   macro inputs    it drives an input pin of a memory
#   port inputs     it is driven, through buffers only, from an input port
#   port outputs    it drives an output port
#   other           anything else
#
# The first class that matches, in that order, is taken. The script writes
# DIR/census.tsv (stage, class, count, area) and DIR/cells.tsv (every
# instance of the last database with its kind: hold, clock, macro or other),
# which scripts/power_split.py joins with the sign-off power of each instance.
# It stops with an error on a database that is missing or holds another
# level, on a hold cell whose chain drives nothing, and when the classes do
# not add up to the count.

proc fail {message} {
  puts "hold_census: FAIL $message"
  exit 1
}

foreach name {CENSUS_LEVEL CENSUS_STAGES CENSUS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(CENSUS_LEVEL)
set out $::env(CENSUS_OUT)
file mkdir $out
set pattern {^hold[0-9]+$}

set stages {}
foreach entry $::env(CENSUS_STAGES) {
  if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $entry -> stage path]} {
    fail "stage entry '$entry' is not NAME=PATH"
  }
  if {![file exists $path]} {
    fail "$path ($stage) is missing"
  }
  lappend stages $stage $path
}
if {[llength $stages] == 0} {
  fail "no stages given"
}

proc is_hold {inst} {
  return [regexp $::pattern [$inst getName]]
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc signal_iterms {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "in" && [$iterm isInputSignal]} {
      lappend found $iterm
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The pins and ports that the chain of hold cells through this cell drives.
proc chain_loads {inst} {
  set loads {}
  set nets [list [output_net $inst]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [signal_iterms $net in] {
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend nets [output_net $load]
      } else {
        lappend loads [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list bterm $bterm]
      }
    }
  }
  return $loads
}

# The port that drives the chain through buffers only, or "".
proc chain_source_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set drivers [signal_iterms $net out]
    if {[llength $drivers] != 1} {
      return ""
    }
    set inst [[lindex $drivers 0] getInst]
    if {![is_hold $inst] && ![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
  }
  return ""
}

proc classify {inst} {
  set loads [chain_loads $inst]
  if {[llength $loads] == 0} {
    fail "[$inst getName] drives nothing"
  }
  set kinds {}
  foreach load $loads {
    lassign $load type term
    if {$type eq "bterm"} {
      if {[string match scan_out* [$term getName]]} {
        dict set kinds scan 1
      } else {
        dict set kinds port_out 1
      }
      continue
    }
    set master [[$term getInst] getMaster]
    set pin [[$term getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      dict set kinds scan 1
    } elseif {[$master getName] eq "apc_bank"} {
      dict set kinds bank 1
    } elseif {[$master isBlock]} {
      dict set kinds macro 1
    } else {
      dict set kinds logic 1
    }
  }
  set source [chain_source_port $inst]
  if {[dict exists $kinds scan] || [string match scan_in* $source]} {
    return "scan shift"
  }
  if {[dict exists $kinds bank]} {
    return "bank inputs"
  }
  if {[dict exists $kinds macro]} {
    return "macro inputs"
  }
  if {$source ne ""} {
    return "port inputs"
  }
  if {[dict exists $kinds port_out]} {
    return "port outputs"
  }
  return "other"
}

# STAGES
# Each earlier stage is read into a database of its own, which is dropped
# once its hold cells are listed; the last is read as the session's design.
set classes {"port inputs" "scan shift" "bank inputs" "macro inputs" "port outputs" "other"}
set origin {}
set index 0
foreach {stage path} $stages {
  incr index 2
  if {$index < [llength $stages]} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
  } else {
    read_db $path
    set block [ord::get_db_block]
  }
  if {[$block getName] ne $level} {
    fail "$path ($stage) holds [$block getName], not $level"
  }
  set found 0
  foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
      incr found
      if {![dict exists $origin [$inst getName]]} {
        dict set origin [$inst getName] $stage
      }
    }
  }
  puts [format "hold_census: %s %s: %d hold cells" $level $stage $found]
  if {$index < [llength $stages]} {
    odb::dbDatabase_destroy $db
  }
}

# THE LAST DATABASE
# CENSUS_CHANGE names a Tcl file that edits the last database before the
# count, for the self-test.
set block [ord::get_db_block]
if {[info exists ::env(CENSUS_CHANGE)] && $::env(CENSUS_CHANGE) ne ""} {
  source $::env(CENSUS_CHANGE)
}
set counts {}
set areas {}
set other_count 0
set other_area 0.0
set cells [open $out/cells.tsv w]
puts $cells "instance\tkind\tmaster\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $cells "[$inst getName]\tmacro\t[$master getName]\t[format %.4f [area_um2 $inst]]"
    continue
  }
  if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
    continue
  }
  if {[string match {*TAPCELL*} [$master getName]] || [string match {*FILLER*} [$master getName]] \
      || [string match {*DECAP*} [$master getName]] || [string match {TIE*} [$master getName]]} {
    continue
  }
  set area [area_um2 $inst]
  if {[is_hold $inst]} {
    set class [classify $inst]
    set key [list [dict get $origin [$inst getName]] $class]
    dict incr counts $key
    dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
    puts $cells "[$inst getName]\thold\t[$master getName]\t[format %.4f $area]"
    continue
  }
  set net [output_net $inst]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    puts $cells "[$inst getName]\tclock\t[$master getName]\t[format %.4f $area]"
    continue
  }
  puts $cells "[$inst getName]\tother\t[$master getName]\t[format %.4f $area]"
  incr other_count
  set other_area [expr {$other_area + $area}]
}
close $cells

set table [open $out/census.tsv w]
puts $table "level\tstage\tclass\tcount\tarea_um2"
set total 0
set total_area 0.0
foreach {stage path} $stages {
  foreach class $classes {
    set key [list $stage $class]
    if {![dict exists $counts $key]} {
      continue
    }
    set count [dict get $counts $key]
    set area [dict get $areas $key]
    puts $table [format "%s\t%s\t%s\t%d\t%.2f" $level $stage $class $count $area]
    puts [format "hold_census: %s %-14s %-13s %6d cells %8.2f um2" $level $stage $class $count $area]
    incr total $count
    set total_area [expr {$total_area + $area}]
  }
}
set last_count 0
dict for {name stage} $origin {
  if {[$block findInst $name] ne "NULL"} {
    incr last_count
  }
}
if {$total != $last_count} {
  fail "the classes add up to $total, the last database holds $last_count hold cells"
}
puts $table [format "%s\tall\tall\t%d\t%.2f" $level $total $total_area]
puts $table [format "%s\tall\tother cells\t%d\t%.2f" $level $other_count $other_area]
close $table
puts [format "hold_census: %s %d hold cells, %.2f um2; %d other cells outside the clock tree, %.2f um2" \
  $level $total $total_area $other_count $other_area]
puts "hold_census: PASS $out/census.tsv"
