# Common to both speed grades of apc_top: the configurations apc_top (850 MHz) and
# apc_top_900 (900 MHz) sign off the same databases (specification, Clocks).

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and taken through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in test mode the reset pins drive the reset nets directly, past the synchronizers, so scan controls reset"

[[allow]]
what = "constant_output"
names = ["vd_data[25]", "vd_data[26]", "vd_data[27]", "vd_data[28]", "vd_data[29]", "vd_data[30]", "vd_data[31]", "vd_data[57]", "vd_data[58]", "vd_data[59]", "vd_data[60]", "vd_data[61]", "vd_data[62]", "vd_data[63]", "vd_data[89]", "vd_data[90]", "vd_data[91]", "vd_data[92]", "vd_data[93]", "vd_data[94]", "vd_data[95]", "vd_data[121]", "vd_data[122]", "vd_data[123]", "vd_data[124]", "vd_data[125]", "vd_data[126]", "vd_data[127]", "vd_data[153]", "vd_data[154]", "vd_data[155]", "vd_data[156]", "vd_data[157]", "vd_data[158]", "vd_data[159]", "vd_data[185]", "vd_data[186]", "vd_data[187]", "vd_data[188]", "vd_data[189]", "vd_data[190]", "vd_data[191]", "vd_data[217]", "vd_data[218]", "vd_data[219]", "vd_data[220]", "vd_data[221]", "vd_data[222]", "vd_data[223]", "vd_data[249]", "vd_data[250]", "vd_data[251]", "vd_data[252]", "vd_data[253]", "vd_data[254]", "vd_data[255]"]
reason = "verdict bits [31:25] are reserved and zero by the interface"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite byte address bits [1:0] select a byte within the 32-bit register, and every register access is a whole word, so the interface ignores them"

# REJECT COUNTER RANGE
# Bit 18 of a reject counter is reached only after 2^18 rejects on one account, which takes
# 262,768 cycles and about 12 s of RTL simulation. The run is left out of gate-level simulation
# for that time: it is kept off the bench list of the design, which gatesim repeats on every
# netlist, so only coverage and mutants run it.
[[extra_bench]]
top = "apc_tb"
files = ["tb/apc_ref_model.sv", "tb/apc_scoreboard.sv", "tb/apc_stimulus.sv", "tb/apc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=counter_range"]
