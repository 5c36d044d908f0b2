kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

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

[power.macro_mw]
fakeram_256x128 = 5.0
fakeram7_64x256 = 5.0
fakeram7_128x64 = 2.0

# Outline at the specified 54% slice utilization: 18,569 um2 of cells, taps and macros at RTL freeze,
# over a 2:1 core with the routed edge margins, and about 1% for repair buffers and row snapping
[[goal]]
figure = "die_area_um2"
max = 35500
