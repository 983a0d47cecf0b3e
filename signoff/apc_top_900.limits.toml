kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.0

[[goal]]
figure = "bench_events_per_cycle"
min = 3.96

[[goal]]
figure = "bench_latency_cycles"
max = 13

[[goal]]
figure = "die_area_um2"
max = 81900
