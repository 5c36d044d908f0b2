# Detailed route
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
set clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Route with the slow corner's slack in view
set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_layer \
  -output_drc $env(FLOW_REPORTS)/route_drc.rpt -verbose 1

write_db $env(FLOW_OUTPUT)
