# Block views
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
source $platform/setRC.tcl

# Abstract for the top's floorplan
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $env(FLOW_VIEWS)/$env(FLOW_TOP).lef
}

# Timing at this session's corner
# Each corner's view comes from a session of its own, so that no other corner's delays leak into it.
set block_view 1
read_sdc $env(FLOW_SDC)
estimate_parasitics -placement
write_timing_model -library_name $env(FLOW_TOP)_$env(FLOW_ROLE) -cell_name $env(FLOW_TOP) $env(FLOW_VIEWS)/$env(FLOW_TOP).$env(FLOW_ROLE).lib
