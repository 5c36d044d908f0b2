# Slice constraints without the ring clock

# Define core_clk alone
# The ring node's flops are then clocked by nothing, so the clock report must fail on them.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
