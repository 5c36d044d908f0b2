# Global route
set flow_corners {SS FF}
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
source $env(FLOW_SCRIPTS)/report.tcl
set clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $repair_dont_use
set_global_routing_layer_adjustment $min_signal_layer-$max_layer $route_adjustment

# Route
global_route -congestion_report_file $env(FLOW_REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing

# Time port budgets against the routed estimate
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage global_route_first

# Widen the hold window of the listed inputs
# Routed input nets read up to 11 ps faster than their estimate here, and the engine's flat timing counts inputs from
# a register that is clocked sooner than this level's. These inputs are repaired against an earlier minimum.
foreach {clock margin patterns} $port_hold_margin {
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] [get_ports $patterns]
}

# Repair on the routed estimate, then route the changes
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin

# Bring a distant input cell back to its pin
# A port net may not be buffered, so where repair has left an input's only cell far along a long port net, that net
# breaks the slew limit with the driver that the port budgets assume. Such a cell moves to the rows nearest its pin.
# The kit's cells allow 320 ps of slew; a cell past 80% of it moves.
set port_slew_limit 256
estimate_parasitics -global_routing
set block [ord::get_db_block]
set rows [lmap row [$block getRows] { $row getBBox }]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
  if {$slew <= $port_slew_limit} {
    continue
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  foreach row $rows {
    set x [expr {min(max($pin_x, [$row xMin]), [$row xMax] - [[$inst getMaster] getWidth])}]
    set y [$row yMin]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  puts [format "port cell: %s at %.0f ps of slew moves next to %s" [$inst getName] $slew [$bterm getName]]
  $inst setLocation [lindex $best 1] [lindex $best 2]
}

# Strengthen the drivers of loads near the slew limit
# Repair after the tree does not revisit slew, and extracted wires read slower than this estimate. A driver whose load
# sees more than drive_slew_limit takes the next drive strength of its own cell. Flops are barred from repair, so
# their masters are replaced here directly.
# Nets held constant by case analysis, such as the scan enable, carry no slew in this session, so their case is lifted
# while the violators are collected.
estimate_parasitics -global_routing
set_max_transition $drive_slew_limit [current_design]
foreach port $slew_case_ports { unset_case_analysis [get_ports $port] }
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
foreach port $slew_case_ports { set_case_analysis 0 [get_ports $port] }
set drivers {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $violators] {
  set net [get_nets -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
foreach name [dict keys $drivers] {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(.*x)(\d+)(_ASAP7_75t_[RL])$} $master -> stem drive flavor]} {
    continue
  }
  foreach stronger [list [expr {$drive + 1}] [expr {$drive * 2}]] {
    if {[get_lib_cells -quiet */$stem$stronger$flavor] ne ""} {
      puts "slew: $name from $master to $stem$stronger$flavor"
      replace_cell [get_cells $name] [get_lib_cells */$stem$stronger$flavor]
      break
    }
  }
}

# Repair hold again
# A moved input cell now stands at its pin, so its path to the register is shorter than the repair above saw.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_stage global_route
write_db $env(FLOW_OUTPUT)
