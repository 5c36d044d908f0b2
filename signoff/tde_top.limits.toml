kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "work_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "read_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[power.macro_mw]
fakeram_256x64 = 3.0

[[goal]]
figure = "bench_egress_bytes_per_cycle"
min = 31.68

[[goal]]
figure = "bench_inline_latency_cycles"
max = 16

# Outline from four slices at 54% utilization, a 60 um spine, a channel of at most 12 um and the routed edge margins
[[goal]]
figure = "die_area_um2"
max = 186500
