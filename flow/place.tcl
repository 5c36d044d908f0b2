# Timing-driven placement
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl

set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $repair_dont_use
set_wire_rc -clock -layer $clock_wire_layer

# Place again with the chains in
global_placement -density $place_density -timing_driven -virtual_cts -incremental

# Buffer the ports
# scan_en has its buffer from the scan swap, and case analysis would keep it from buffer_ports anyway.
buffer_ports -inputs -outputs

# Keep the port buffers
# Later timing repair removed an input buffer and hung a clock gate's enable on the port net itself. The clocks have no
# port buffer, scan_en keeps the buffer tree of the scan swap, and the supplies must stay open to global_connect.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk ring_clk scan_en}} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# Repair slew, load and fanout
# Each enable tree is built here from its root buffer.
estimate_parasitics -placement
repair_design

# Report
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $env(FLOW_REPORTS)/place_paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_db $env(FLOW_OUTPUT)
write_def [file rootname $env(FLOW_OUTPUT)].def
write_verilog $env(FLOW_NETLIST_OUT)
