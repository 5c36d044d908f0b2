# Flat constraints with core_clk at 1.25 GHz

source constraints/tde_top.flat.sdc

# Tighten core_clk
# The period is 200 ps shorter than the engine's, which no path of the layout was built for, so setup must fail.
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
