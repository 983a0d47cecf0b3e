# Bank chain 2 cut halfway, for the self-test of scripts/scan_shift.py: one scan flop's SI is left open.
if {[$block getName] eq "apc_bank"} {
  set net [[$block findBTerm "scan_out\[2\]"] getNet]
  set flops 0
  while {$flops < 500} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      incr flops
      set input [$driver findITerm SI]
    } else {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  $input disconnect
  puts "scan self-test: SI of [$driver getName] left open"
}
