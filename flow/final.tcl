# Final views
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
set clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

# Extract and report at this corner
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# Hand-off
write_def [file rootname $env(FLOW_OUTPUT)].def
write_verilog $env(FLOW_NETLIST_OUT)
write_db $env(FLOW_OUTPUT)
