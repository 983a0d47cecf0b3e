# SCAN STITCH
# The top's scan flops, spares included, are split by clock: the clk_cfg flops
# form chain 0 and the clk_core flops chains 1 to 3. Each set is ordered in a
# serpentine over bands of the core and cut into equal chains, each from
# scan_in[n] to scan_out[n]. Chains 4 to 19 run through the banks and are
# wired in the RTL. A flop fed straight from a reset pin is a synchronizer's
# first stage and is never the last of a chain.
set band 10.0
set reset_nets [lmap name {rst_core_n rst_cfg_n} {[$block findBTerm $name] getNet}]

# The clock port behind a clock pin, through any clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [set input [$driver findITerm CLK]] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains {clk_cfg {} clk_core {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set row [expr {int($y / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $port [list $row $key $inst]
}

proc stitch {chain members} {
  global block reset_nets
  if {[[[lindex $members end] findITerm D] getNet] in $reset_nets} {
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

set chain 0
foreach {port chains} {clk_cfg 1 clk_core 3} {
  set flops [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $domains $port]]] {lindex $entry 2}]
  set length [expr {int(ceil(double([llength $flops]) / $chains))}]
  for {set part 0} {$part < $chains} {incr part} {
    stitch $chain [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    incr chain
  }
}
