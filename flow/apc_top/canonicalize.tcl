# The front end hands the black-boxed bank its local parameters as instance
# parameters, which OpenROAD's netlist reader rejects, so they are dropped.
set dump [tee -q -s result.string dump t:apc_bank]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend names -unset $name
}
if {[llength $names]} {
  setparam {*}[lsort -unique -stride 2 -index 1 $names] t:apc_bank
}
select -assert-count 4 t:apc_bank
