[files]
synth = "build/flow/orfs/results/asap7/apc_bank/base/1_2_yosys.v"
odb = "build/flow/apc_bank/6_final.odb"
gds = "build/flow/apc_bank/6_final.gds"
