[files]
synth = "build/eco/apc_bank/orfs/results/asap7/apc_bank/base/1_2_yosys.v"
odb = "build/eco/apc_bank/6_final.odb"
gds = "build/eco/apc_bank/6_final.gds"

[frozen]
start = "build/flow/apc_bank/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the B stepping is a metal-only change on the routed base: spare cells are reconnected and rerouted, and no cell is added, moved or resized"

# A metal-only change: the frozen check's figures stay at zero.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
