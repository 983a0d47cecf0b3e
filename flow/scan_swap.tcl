# SCAN SWAP
# Synthesis maps every flop to DFFHQN, and each is replaced by the SDFH of the
# same drive and threshold under the same name. The masters differ in pins, so
# odb can't swap them in place. SI stays open until the chains are stitched by
# location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst SDFH${drive}_ASAP7_75t_$vt]
  }
}
foreach flop $flops {
  lassign $flop inst twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan: [llength $flops] flops swapped to SDFH"
