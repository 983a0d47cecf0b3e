include = ["signoff/apc_top_900.limits.toml", "signoff/apc_top.$variant.toml", "signoff/apc_top.common.toml"]
name = "apc_top_900-$variant"
design = "designs/apc_top_900.json"
related_clocks = [["clk_core", "clk_cfg"]]
patience = 2

[vars]
variant = "base"
bank_views = "build/flow/apc_bank/views"
# The bank's sign-off run of the same grade, whose power each copy counts.
bank_run = "apc_bank_900"

[[mode]]
name = "func"
sdc = ["constraints/apc_top_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apc_top_shift.sdc"]

