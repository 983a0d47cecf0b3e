# Usage: openroad -exit -no_init scripts/bank_floorplan_abstract.tcl, with
# BANK_FLOORPLAN_DB (the bank's floorplan database) and ABSTRACT_LEF (the view
# to write) in the environment.
# The bank's outline and pins as its floorplan stage sets them, for the top's
# floorplan stage in CI, where no routed bank and no bank views exist. The
# floorplan stage reads only the outline and the pins of the bank.
read_db $::env(BANK_FLOORPLAN_DB)
file mkdir [file dirname $::env(ABSTRACT_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "bank abstract: %.3f x %.3f um, %d pins, in %s" [expr {double([$die dx]) / $dbu}] \
  [expr {double([$die dy]) / $dbu}] [llength [$block getBTerms]] $::env(ABSTRACT_LEF)]
