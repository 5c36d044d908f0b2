# Global route
set flow_corners {SS FF}
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
source $env(FLOW_SCRIPTS)/report.tcl
set clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $repair_dont_use
set_global_routing_layer_adjustment $min_signal_layer-$max_layer $route_adjustment

# Route
global_route -congestion_report_file $env(FLOW_REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing

# Time port budgets against the routed estimate
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage global_route_first

# Repair on the routed estimate, then route the changes
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_stage global_route
write_db $env(FLOW_OUTPUT)
