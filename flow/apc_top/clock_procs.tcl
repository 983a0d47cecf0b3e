# CLOCK PROCEDURES
# Measurement and buffer procedures shared by the clock tree stage's feeds
# (flow/apc_top/clock_feeds.tcl) and the post-route clock balance
# (flow/apc_top/clock_balance.tcl).

namespace eval clock_feeds {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable db [ord::get_db]
}

# The bank's insertion delay at a corner: the middle of the rising min and max
# clock tree paths of its clk_core pin, in ps.
proc clock_feeds::bank_insertion {lib} {
  set text [read [set channel [open $lib]]]
  close $channel
  set start [string first {pin("clk_core")} $text]
  set found {}
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  foreach kind {min max} {
    if {![regexp -start $start [string map [list KIND $kind] $pattern] $text -> value]} {
      error "clock_feeds: no ${kind}_clock_tree_path on clk_core in $lib"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# Arrival of the rising clock at a pin, in ps, for each corner.
proc clock_feeds::arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict map {corner time} [dict get $arrivals $clock] {sta::time_sta_ui $time}]
}

proc clock_feeds::mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict map {corner time} $means {sta::time_sta_ui $time}]
}

# A buffer at a point in um, on a new net that it drives.
proc clock_feeds::buffer {name master_name input x y} {
  variable block
  variable dbu
  variable db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Points evenly spread along a path of straight legs, the last at the end.
proc clock_feeds::spread {path count} {
  set legs {}
  set total 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $length]
    set total [expr {$total + $length}]
  }
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$total * $index / $count}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 length
      if {$distance <= $length + 1e-6 || $leg eq [lindex $legs end]} {
        set share [expr {$length > 0 ? min(1.0, $distance / $length) : 1.0}]
        lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        break
      }
      set distance [expr {$distance - $length}]
    }
  }
  return $points
}

# Removes the cells and nets that a chain made, by name prefix.
proc clock_feeds::remove {prefix} {
  variable block
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  # The sinks on a chain's last net are joined again by the next chain.
  foreach net [$block getNets] {
    if {[string match ${prefix}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

# A chain of count buffers from a net along a path, driving the sink pins. The
# first stage sits at the start of the path, so that the driver of the input
# net sees no long wire, and the others are spread along it.
proc clock_feeds::chain {prefix input path count master_name sinks} {
  set net $input
  set index 0
  set points [list [lrange $path 0 1]]
  if {$count > 1} {
    lappend points {*}[spread $path [expr {$count - 1}]]
  }
  foreach point $points {
    set net [buffer ${prefix}_$index $master_name $net {*}$point]
    incr index
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

proc clock_feeds::pin_point {iterm} {
  variable dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_feeds::port_point {name} {
  variable block
  variable dbu
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Fits the number of stages in a chain so that the arrival at the measured pin
# comes nearest the target at SS, rebuilding the chain at each try. On a long
# path the wire's own delay falls with more stages, so the search first finds
# the fastest length, from one stage per 60 um down and up, and then bisects
# on the lengths above it, where the arrival grows with each stage. The
# arrivals tried are kept in the array tried(prefix).
proc clock_feeds::attempt {prefix input path count master_name sinks measured clock} {
  variable tried
  remove $prefix
  chain $prefix $input $path $count $master_name $sinks
  estimate_parasitics -placement
  set slow [dict get [arrival $measured $clock] slow]
  dict set tried($prefix) $count $slow
  puts [format "clock_feeds: %s with %d stages reaches %.1f ps at SS" $prefix $count $slow]
  return $slow
}

proc clock_feeds::fit {prefix input path master_name sinks measured clock target} {
  variable tried
  set tried($prefix) {}
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set run [list $prefix $input $path]
  set rest [list $master_name $sinks $measured $clock]
  set fastest [expr {max(2, int(ceil($length / 60.0)) + 1)}]
  set best_time [attempt {*}$run $fastest {*}$rest]
  foreach direction {-1 1} {
    while {$best_time > $target} {
      set next [expr {$fastest + $direction}]
      if {$next < 2} break
      set time [attempt {*}$run $next {*}$rest]
      if {$time >= $best_time} break
      set fastest $next
      set best_time $time
    }
  }
  # Above the fastest length: find a length that is late, then bisect.
  set low $fastest
  set high ""
  if {$best_time < $target} {
    set step [expr {max(1, int(round(($target - $best_time) / 15.0)))}]
    while {$high eq "" && [dict size $tried($prefix)] < 14} {
      set next [expr {$low + $step}]
      if {[attempt {*}$run $next {*}$rest] >= $target} {
        set high $next
      } else {
        set low $next
        set step [expr {$step * 2}]
      }
    }
    while {$high ne "" && $high - $low > 1} {
      set middle [expr {($low + $high) / 2}]
      if {[attempt {*}$run $middle {*}$rest] >= $target} {
        set high $middle
      } else {
        set low $middle
      }
    }
  }
  # Keep the closest length seen.
  set best ""
  dict for {stages time} $tried($prefix) {
    if {$best eq "" || abs($time - $target) < $best_off} {
      set best $stages
      set best_off [expr {abs($time - $target)}]
    }
  }
  puts [format "clock_feeds: %s keeps %d stages, %.1f ps at SS against a target of %.1f ps" \
    $prefix $best [dict get $tried($prefix) $best] $target]
  attempt {*}$run $best {*}$rest
  return $best
}

