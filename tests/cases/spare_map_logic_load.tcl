# Spare map self-test: input A of the first logic NAND2 is tied low on
# spare_00's tie net, as an ECO may do (the tie net is dont_touch, which the
# ECO lifts too). The map must list it as a load.
set block [ord::get_db_block]
set low [$block findNet spare_00_low]
set logic ""
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]] && [string match NAND2x* [[$inst getMaster] getName]]} {
    set logic $inst
    break
  }
}
if {$logic eq "" || $low eq "NULL"} {
  error "self-test: no logic NAND2 or no net spare_00_low"
}
$low setDoNotTouch 0
set pin [$logic findITerm A]
$pin disconnect
$pin connect $low
puts "self-test: [$logic getName]/A tied low on spare_00_low"
