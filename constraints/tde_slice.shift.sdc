# Slice constraints, scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have a typical Liberty view only, so they take twice the derate of the cells.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Test mode
# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
# The block's timing view is written without the driving cell, which would count into every arc of the view.
if {![info exists ::block_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Clock crossings
# The tester drives both clock pins from unrelated sources, and every chain stays in one domain. No clock groups are
# set, because they would drop the bounds below.
# Bound ring-to-core crossings to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound core-to-ring crossings, the acknowledge among them, alike.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring-to-core crossings have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Nor have core-to-ring crossings.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Core-domain ports and scan chains
# The last chain holds the ring-domain flops.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_inputs [get_ports {core_rst_n cfg_rst_n wr_valid wr_kind* wr_last wr_data* rd_credit cpl_* eg_credit}]
set core_outputs [get_ports {wr_beat_credit wr_slot_credit inline_row_credit rd_valid rd_addr* rd_len* rd_row* rd_wr_slot* eg_valid eg_data* eg_keep* eg_last eg_user* busy}]
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[$ring_chain\]"} { lappend core_inputs $port }
}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne "scan_out\[$ring_chain\]"} { lappend core_outputs $port }
}
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ring-domain ports and scan chain
set ring_inputs [get_ports [list ring_rst_n ring_in_valid ring_in_data* "scan_in\[$ring_chain\]"]]
set ring_outputs [get_ports [list ring_out_valid ring_out_data* "scan_out\[$ring_chain\]"]]
set_input_delay {*}$ring_edge -max 2000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 2000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs
