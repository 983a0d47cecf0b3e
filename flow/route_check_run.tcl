# The DRC around an incremental route's nets, in a session of its own on the
# routed database: in the routing session the router's DRC still sees the held
# wiring as fixed shapes, and found none of the four corner spacing markers
# that a fresh session found on the same bank. Called by flow/reroute.sh with
# REROUTE_OUT (the routed database), REROUTE_REPORTS (whose listed_nets.txt
# names the nets of the attempt) and THREADS.
#
# Every marker on the listed nets is written to route_check.txt: HELD where it
# also touches another signal net, which kept its wiring, LISTED otherwise (one
# net alone, listed nets only, or a supply net). The count of HELD markers is
# added to the summary in reroute.txt, and the held nets that they touch are
# written to route_check_nets.txt for the next attempt of flow/reroute.sh. The
# script fails only when the check cannot run.
source flow/route_check.tcl
read_db $::env(REROUTE_OUT)
set block [ord::get_db_block]
set reports $::env(REROUTE_REPORTS)
set file [open $reports/listed_nets.txt]
set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
set markers [route_check_nets $block $names $reports/route_check]
set held_markers 0
set held_nets {}
set file [open $reports/route_check.txt w]
foreach marker $markers {
  lassign $marker type layer nets where
  set found {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$name ni $names && $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend found $name
    }
  }
  if {[llength $found]} {
    incr held_markers
    lappend held_nets {*}$found
    puts $file "HELD $type $layer [join $nets { }] $where"
  } else {
    puts $file "LISTED $type $layer [join $nets { }] $where"
  }
}
close $file
# The held nets met in a marker, which flow/reroute.sh routes with the listed
# nets in its next attempt.
set file [open $reports/route_check_nets.txt w]
if {[llength $held_nets]} {
  puts $file [join [lsort -unique $held_nets] \n]
}
close $file
set summary "reroute: route check, $held_markers markers between routed and held nets,\
  [expr {[llength $markers] - $held_markers}] on routed nets alone"
puts $summary
set report [open $reports/reroute.txt a]
puts $report $summary
close $report
if {$held_markers} {
  puts "reroute: route check markers between routed and held nets remain, listed in $reports/route_check.txt"
}
