# Block views
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl

# Abstract for the top's floorplan
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $env(FLOW_VIEWS)/$env(FLOW_TOP).lef
}

# Timing at this session's corner
# Each corner's view comes from a session of its own, so that no other corner's delays leak into it. The constraints
# leave out the driving cells, which would count into every arc of the view.
read_spef [file rootname $env(FLOW_INPUT)].spef
set block_view 1
set clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format slack_only -digits 1
write_timing_model -library_name $env(FLOW_TOP)_$env(FLOW_ROLE) -cell_name $env(FLOW_TOP) $env(FLOW_VIEWS)/$env(FLOW_TOP).$env(FLOW_ROLE).lib
