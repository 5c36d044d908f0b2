# Top views for the chip
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
set level $env(FLOW_TOP)
set views $env(HANDOFF_OUT)

# Write the abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/lef/$level.lef
}

# Drop the driving cells from the constraints
# write_timing_model would count a driving cell into every arc of the view. A driving cell named other than at the
# start of a line stops the session, because the filter would miss it.
set file [open $env(HANDOFF_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
close $file
if {[lsearch -regexp $kept set_driving_cell] >= 0} {
  error "handoff: $env(HANDOFF_SDC) names a driving cell that the filter missed"
}
set undriven $env(HANDOFF_WORK)/$level.$env(FLOW_ROLE).undriven.sdc
set file [open $undriven w]
puts $file [join $kept \n]
close $file

# Write the timing view at this session's corner
# Each corner's view comes from a session of its own, so that no other corner's delays leak into it.
read_spef [file rootname $env(FLOW_INPUT)].spef
set block_view 1
set clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format slack_only -digits 1
write_timing_model -library_name ${level}_$env(FLOW_ROLE) -cell_name $level $views/lib/$level.$env(FLOW_ROLE).lib
puts "handoff: $level $env(FLOW_ROLE) Liberty written"
