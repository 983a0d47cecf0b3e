# SCAN STITCH
# Scan flops, spares included, are ordered in a serpentine over bands of the
# core and cut into equal chains, each from scan_in[n] to scan_out[n]. The
# bank has one clock, so chains need no lockup. A flop that is a synchronizer's
# first stage is never the last of a chain.
set chains 4
set band 10.0
set first_stages {}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $flops]] {lindex $entry 2}]

set length [expr {int(ceil(double([llength $flops]) / $chains))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {[lsearch -exact $first_stages [[lindex $members end] getName]] >= 0} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low; the tie is dropped for the chain's last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  puts "scan: chain $chain has [llength $members] flops"
}
