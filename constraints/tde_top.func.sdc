# Top constraints, functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The tag-context SRAMs have a typical Liberty view only, so they take twice the derate of the cells.
set srams [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Test mode
# Hold scan_en low, so that functional timing sees the flops' data inputs and the clock gates' enables.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Clock crossings
# core_clk and ring_clk come from unrelated sources, and each ring node crosses with a synchronized request and
# acknowledge over held data. No clock groups are set, because they would drop the bounds below.
# Bound ring-to-core crossings to one core_clk period, so that held data settles before its synchronized request is seen.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound core-to-ring crossings, the acknowledge among them, alike.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring-to-core crossings have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Nor have core-to-ring crossings.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Work requests
set_input_delay {*}$core_edge -max 400 [get_ports {work_tvalid work_tdata* work_tkeep* work_tlast}]
set_input_delay {*}$core_edge -min 0 [get_ports {work_tvalid work_tdata* work_tkeep* work_tlast}]
set_output_delay {*}$core_edge -max 400 [get_ports work_tready]
set_output_delay {*}$core_edge -min 0 [get_ports work_tready]

# Host read requests
set_input_delay {*}$core_edge -max 550 [get_ports read_ready]
set_input_delay {*}$core_edge -min 0 [get_ports read_ready]
set_output_delay {*}$core_edge -max 500 [get_ports {read_valid read_addr* read_len* read_tag*}]
set_output_delay {*}$core_edge -min 0 [get_ports {read_valid read_addr* read_len* read_tag*}]

# Completions
set_input_delay {*}$core_edge -max 550 [get_ports {cpl_valid cpl_tag* cpl_beat* cpl_error cpl_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {cpl_valid cpl_tag* cpl_beat* cpl_error cpl_data*}]
set_output_delay {*}$core_edge -max 500 [get_ports cpl_credit]
set_output_delay {*}$core_edge -min 0 [get_ports cpl_credit]

# Egress
set_input_delay {*}$core_edge -max 400 [get_ports egress_tready]
set_input_delay {*}$core_edge -min 0 [get_ports egress_tready]
set_output_delay {*}$core_edge -max 400 [get_ports {egress_tvalid egress_tdata* egress_tkeep* egress_tlast egress_tuser*}]
set_output_delay {*}$core_edge -min 0 [get_ports {egress_tvalid egress_tdata* egress_tkeep* egress_tlast egress_tuser*}]

# Core reset
# The reset comes from the same neighbours as the work requests.
set_input_delay {*}$core_edge -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]

# Configuration ring
set_input_delay {*}$ring_edge -max 2000 [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_edge -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan chains
# Each slice's chains pass straight to the top's ports, the last of each group on ring_clk; the top's own chains
# come last, and its last one is on ring_clk too.
set slice_chains [llength [get_pins u_slice0/scan_in*]]
set chains [llength [get_ports scan_in*]]
foreach domain {core ring} { set scan_in($domain) {}; set scan_out($domain) {} }
for {set index 0} {$index < $chains} {incr index} {
  set domain core
  if {$index == $chains - 1 || $index < 4 * $slice_chains && $index % $slice_chains == $slice_chains - 1} { set domain ring }
  lappend scan_in($domain) [get_ports "scan_in\[$index\]"]
  lappend scan_out($domain) [get_ports "scan_out\[$index\]"]
}
foreach {domain edge} [list core $core_edge ring $ring_edge] {
  set_input_delay {*}$edge -max 200 $scan_in($domain)
  set_input_delay {*}$edge -min 0 $scan_in($domain)
  set_output_delay {*}$edge -max 200 $scan_out($domain)
  set_output_delay {*}$edge -min 0 $scan_out($domain)
}
