# Deliberate bad input for count.tcl: 31 more spare gates and 2 more spare
# flops are connected in the changed database, which must fail the count.
set extra_gates 0
set extra_flops 0
set extra_net [odb::dbNet_create $changed eco_count_selftest]
foreach inst [$changed getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_\d+_} $name] || [string match *_tie $name] || [lindex [spare_use $inst] 0]} continue
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {$extra_flops == 2} continue
    set iterm [$inst findITerm D]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    incr extra_flops
  } else {
    if {$extra_gates == 31} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} break
    }
    incr extra_gates
  }
  $inst setDoNotTouch 0
  $iterm connect $extra_net
}
say "count: self-test connected $extra_gates gates and $extra_flops flops"
