# Deliberately merged booking selects for the self-test of scripts/check_book_selects.tcl.
set new_net [$block findNet u_check.select_new_buy]
set old_net [$block findNet u_check.select_old_buy]
foreach iterm [$old_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $new_net
  }
}
