# AXI read ready from a flop that no reset reaches, for the self-test of scripts/reset_xcheck.sh: its D pin takes its own QN.
if {[$block getName] eq "apc_top"} {
  foreach inst [$block getInsts] {
    if {[string match "u_axi.arready*" [$inst getName]]} {
      set flop $inst
    }
  }
  set data [$flop findITerm D]
  $data disconnect
  $data connect [[$flop findITerm QN] getNet]
  puts "xcheck self-test: D of [$flop getName] held by its own QN"
}
