# Bank change over its budget, for the self-test of eco/apc_bank/count.tcl,
# which sources this file after both databases are read. The outputs of 31
# more free spare gates go to one new net and the data inputs of 2 free spare
# flops are opened, so that the count must fail.
set extra_gates 0
set extra_flops 0
set extra_net [odb::dbNet_create $changed eco_count_over]
foreach inst [$changed getInsts] {
  if {![is_spare $inst] || [in_use $inst]} {
    continue
  }
  $inst setDoNotTouch 0
  if {[is_flop $inst]} {
    if {$extra_flops < 2} {
      set data [$inst findITerm D]
      [$data getNet] setDoNotTouch 0
      $data disconnect
      incr extra_flops
    }
  } elseif {$extra_gates < 31} {
    [$inst findITerm Y] connect $extra_net
    incr extra_gates
  }
}
say "count: self-test connected $extra_gates gates and opened $extra_flops flops"
