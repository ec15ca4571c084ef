kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 5.0
fakeram_256x128 = 3.125
fakeram7_256x32 = 1.25
fakeregfile_32x46 = 1.25

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

[[timing.port]]
name = ["lkreq_*", "lkrsp_*", "cmd_*", "ntf_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "die_area_um2"
min = 75847.0
max = 75848.5

[[goal]]
figure = "macro_area_um2"
min = 28721.0
max = 28722.5

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 990

[[goal]]
figure = "bench_latency_first_node"
max = 13

[[goal]]
figure = "bench_latency_per_node"
max = 3

[[goal]]
figure = "bench_bist_cycles"
max = 12000
