# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rails and M5 and M6 strap the top's own rows. M7 carries
# the supply from M6 to the M8 and M9 mesh over the whole die, whose M9 straps
# are the block's supply pins. Each bank draws about 43 mW, and all of it
# enters through the M7 crossings over the bank's M6 pins, so the drop at a
# bank is set by how far its current runs along those pins to the next
# crossing. With M7 at a 10.8 um pitch the sign-off run of top-route-4 read
# 1.52% on VDD and 2.04% on VSS at the banks, and shifting the M7 straps by
# half a pitch moved the worst rail to VDD at 2.45%, so the drop followed where
# the crossings fall on the pins. At a 5.4 um pitch both rails read 1.24% and
# 1.42% in the power grid stage's own estimate (grid_ir.tcl), which read the
# same 1.52% and 2.04% as sign-off on the old grid.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays above M6 break the cut spacing rules, so the
# cut pitch is set for each of these layer pairs.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# Each bank's supply pins are its M6 straps. The core grid's M7 straps cross
# them, so the bank grid only adds the vias.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells apc_bank -grid_over_boundary
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# MAP SRAM GRID
# The SRAMs' supply pins are M4 bars across each macro; the core grid's M5
# straps run over them and drop vias onto the bars.
define_pdn_grid -name maps -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid maps -layers {M4 M5}

