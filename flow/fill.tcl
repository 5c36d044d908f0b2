# Fill
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl

# Fill the rows and join the fillers to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $env(FLOW_OUTPUT)
