# Global placement
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl

# Routing layers and cells for repair
set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $repair_dont_use

# Spread the cells
# This first pass gives the scan stitching its locations; timing comes after the chains are in.
global_placement -density $place_density -skip_io

write_db $env(FLOW_OUTPUT)
