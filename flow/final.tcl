# Final views
set flow_corners {SS FF TT}
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
source $env(FLOW_SCRIPTS)/report.tcl

# Hand-off
# The database and the DEF are written before extraction, which drops the router's patches.
set stem [file rootname $env(FLOW_OUTPUT)]
write_db $env(FLOW_OUTPUT)
write_def $stem.def
write_verilog $env(FLOW_NETLIST_OUT)

# Check the layout
check_placement -verbose
drt::check_drc -output_file $env(FLOW_REPORTS)/final_drc.rpt

# Extract and report at every corner
# The constraints come after the parasitics, so that the port budgets count from the extracted clock arrival.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef
set clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage final
