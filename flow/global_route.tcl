# Global route
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
set clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $repair_dont_use
set_global_routing_layer_adjustment $min_signal_layer-$max_layer $route_adjustment

# Route and repair on the routed estimate
global_route -congestion_report_file $env(FLOW_REPORTS)/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $env(FLOW_OUTPUT)
