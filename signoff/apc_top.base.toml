[files]
synth = "build/flow/orfs/results/asap7/apc_top/base/1_2_yosys.v"
odb = "build/flow/apc_top/6_final.odb"
gds = "build/flow/apc_top/6_final.gds"

[[macro]]
name = "apc_bank"
report = "build/signoff/$bank_run-base/report.json"
lef = "$bank_views/apc_bank.lef"
gds = "build/flow/apc_bank/6_final.gds"
lib = { slow = "$bank_views/apc_bank_slow.lib", fast = "$bank_views/apc_bank_fast.lib", typical = "$bank_views/apc_bank_typical.lib" }
