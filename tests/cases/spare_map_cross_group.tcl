# Spare map self-test: besides the logic load of spare_map_logic_load.tcl,
# input A of spare_01_nand2_0 is moved onto spare_00's tie net. The map must
# refuse a spare cell of another group there.
source tests/cases/spare_map_logic_load.tcl
set spare [$block findInst spare_01_nand2_0]
$spare setDoNotTouch 0
[$block findNet spare_01_low] setDoNotTouch 0
set pin [$spare findITerm A]
$pin disconnect
$pin connect $low
puts "self-test: spare_01_nand2_0/A moved onto spare_00_low"
