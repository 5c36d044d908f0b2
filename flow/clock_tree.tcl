# Clock tree
set flow_corners {SS FF}
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
source $env(FLOW_SCRIPTS)/report.tcl
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl

set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $repair_dont_use
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree
# Skew is bounded, so that the builder does not spend it on timing. The SRAM clock pins stay on the clock net: this
# builder hangs them on leaves of the register tree, within the registers' spread of arrival.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_max_skew -sink_clustering_enable

# Time port budgets against the built tree
# The constraints are read again once the wires are estimated, so that each port counts from its clock's mean arrival
# at the registers as the wires delay it. Read before the estimate, the budgets followed a register that was near the
# mean only without wires.
set clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners
# The SRAM inputs need 50 ps of hold, which the fast corner binds. Hold buffers keep hold_setup_margin of setup slack,
# since a port register's hold window leaves its setup little room.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage clock_tree
write_db $env(FLOW_OUTPUT)
