[vars]
bank_b = "build/eco/apc_bank"

[files]
synth = "build/eco/apc_top/orfs/results/asap7/apc_top/base/1_2_yosys.v"
odb = "build/eco/apc_top/6_final.odb"
gds = "build/eco/apc_top/6_final.gds"

[[macro]]
name = "apc_bank"
report = "build/signoff/$bank_run-b/report.json"
lef = "$bank_b/views/apc_bank.lef"
gds = "$bank_b/6_final.gds"
lib = { slow = "$bank_b/views/apc_bank_slow.lib", fast = "$bank_b/views/apc_bank_fast.lib", typical = "$bank_b/views/apc_bank_typical.lib" }

[frozen]
start = "build/flow/apc_top/6_final.odb"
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
