include = ["signoff/apc_bank.limits.toml", "signoff/apc_bank.$variant.toml", "signoff/apc_bank.common.toml"]
name = "apc_bank-$variant"
design = "designs/apc_bank.json"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/apc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apc_bank_shift.sdc"]

