# Top constraints, scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The tag-context SRAMs have a typical Liberty view only, so they take twice the derate of the cells.
set srams [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Test mode
# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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

# Every port
# In shift the tester samples every port at a fifth of the period, as for the chains.
set core_inputs [get_ports {core_rst_n work_tvalid work_tdata* work_tkeep* work_tlast read_ready cpl_valid cpl_tag* cpl_beat* cpl_error cpl_data* egress_tready}]
set core_outputs [get_ports {work_tready read_valid read_addr* read_len* read_tag* cpl_credit egress_tvalid egress_tdata* egress_tkeep* egress_tlast egress_tuser*}]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

# Scan chains
# Each slice's chains pass straight to the top's ports, the last of each group on ring_clk; the top's own chains
# come last, and its last one is on ring_clk too.
set slice_chains [llength [get_pins u_slice0/scan_in*]]
set chains [llength [get_ports scan_in*]]
for {set index 0} {$index < $chains} {incr index} {
  set domain core
  if {$index == $chains - 1 || $index < 4 * $slice_chains && $index % $slice_chains == $slice_chains - 1} { set domain ring }
  lappend ${domain}_inputs [get_ports "scan_in\[$index\]"]
  lappend ${domain}_outputs [get_ports "scan_out\[$index\]"]
}
foreach {domain edge} [list core $core_edge ring $ring_edge] {
  set_input_delay {*}$edge -max 2000 [set ${domain}_inputs]
  set_input_delay {*}$edge -min 0 [set ${domain}_inputs]
  set_output_delay {*}$edge -max 2000 [set ${domain}_outputs]
  set_output_delay {*}$edge -min 0 [set ${domain}_outputs]
}
