# Clock tree
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl

set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $repair_dont_use
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree
# Skew is bounded, so that the builder does not spend it on timing.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_max_skew -sink_clustering_enable

# Time port budgets against the built tree
# The constraints are read again, so that each port counts from its clock's mean arrival at the registers.
set clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
report_clock_skew -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -digits 1 > $env(FLOW_REPORTS)/clock_tree_paths.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format full_clock_expanded -digits 1 > $env(FLOW_REPORTS)/clock_tree_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $env(FLOW_OUTPUT)
