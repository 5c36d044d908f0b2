# Detailed placement
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl

set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $repair_dont_use
set_wire_rc -clock -layer $clock_wire_layer

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $env(FLOW_REPORTS)/detail_place_paths.txt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end -digits 1 > $env(FLOW_REPORTS)/detail_place_ends.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $env(FLOW_OUTPUT)
write_def [file rootname $env(FLOW_OUTPUT)].def
write_verilog $env(FLOW_NETLIST_OUT)
