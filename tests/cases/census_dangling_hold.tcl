# Self-test input of scripts/hold_census.tcl: a cell named as the hold repair
# names its cells, on a scan flop's QN, that drives nothing. The census must
# stop on it.
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold999999]
[$cell findITerm A] connect [[$flop findITerm QN] getNet]
