include = ["signoff/apc_bank_900.limits.toml", "signoff/apc_bank.$variant.toml", "signoff/apc_bank.common.toml"]
name = "apc_bank_900-$variant"
design = "designs/apc_bank_900.json"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/apc_bank_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apc_bank_shift.sdc"]

