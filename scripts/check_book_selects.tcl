# Usage: openroad -exit -no_init scripts/check_book_selects.tcl, with CHECK_DB (a
# bank database from synthesis on) in the environment. CHECK_CHANGE names a Tcl
# file that is sourced after the database is read, for the self-test.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CHANGE)] && $::env(CHECK_CHANGE) ne ""} {
  source $::env(CHECK_CHANGE)
}
set failures 0
set checked 0

# SELECT TRACE
# The B stepping clamps an open field by driving both booking selects low, so
# every AND-OR cell of a booking mux must take its two selects from two
# different nets outside the mux. Buffers that repair added inside the mux are
# traced through.
proc source_net {net prefix} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match "$prefix/*" [$inst getName]] || ![string match {BUF*} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

foreach mux {u_check.u_book_buy u_check.u_book_sell} {
  set cells 0
  set selects {}
  foreach inst [$block getInsts] {
    if {![string match "$mux/*" [$inst getName]] || ![string match {AO22*} [[$inst getMaster] getName]]} {
      continue
    }
    incr cells
    set sources {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [source_net [$iterm getNet] $mux]
      if {![string match "$mux/*" [$net getName]]} {
        lappend sources [$net getName]
      }
    }
    lappend selects {*}$sources
  }

  # Each select net reaches half of the cells' select pins, the data nets one each.
  set counts [dict create]
  foreach name $selects {
    dict incr counts $name
  }
  set wide [dict keys [dict filter $counts script {name count} {expr {$count == $cells}}]]
  incr checked
  if {$cells == 20 && [llength $wide] == 2} {
    puts "pass $mux: 20 AND-OR cells, selects [lindex $wide 0] and [lindex $wide 1]"
  } else {
    incr failures
    puts "FAIL $mux: $cells AND-OR cells, [llength $wide] nets reach every cell: $wide"
  }
}

puts "[expr {$checked - $failures}] passed, $failures failed"
if {$failures} {
  exit 1
}
