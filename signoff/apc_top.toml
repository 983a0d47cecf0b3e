include = ["signoff/apc_top.limits.toml", "signoff/apc_top.$variant.toml"]
name = "apc_top-$variant"
design = "designs/apc_top.json"
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/apc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apc_top_shift.sdc"]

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
