# Bank with too little B stepping reserve, for the self-test of
# scripts/check_reserves.tcl, which sources this file after the constraints and
# parasitics. The booking select u_check.select_new_buy gets 250 ps of wire
# delay to each of its loads, somewhat more than the 190 ps that the loaded net
# of the design review's row R6 added, so its paths drop below 80 ps. The
# select u_check.select_old_buy is renamed, so its group is not found. The
# selects of the sell side are left as they are.
set net [get_nets u_check.select_new_buy]
set driver [get_pins -of_objects $net -filter "direction == output"]
set loads [get_pins -of_objects $net -filter "direction == input"]
set_assigned_delay -net -max -from $driver -to $loads 250
[$block findNet u_check.select_old_buy] rename u_check.select_old_buy_renamed
