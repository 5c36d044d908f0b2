# Clock tree
set flow_corners {SS FF}
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
source $env(FLOW_SCRIPTS)/report.tcl
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl

set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $repair_dont_use
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree to the clock gates
# The tree is built on the clock ports' own nets, so that each clock gate is a leaf and drives its registers directly.
# Without that, the builder put a leaf buffer behind almost every gate, 1,410 of them in the slice.
set roots [lmap clock $tree_clocks { get_full_name [get_nets -of_objects [get_ports $clock]] }]
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -clk_nets $roots]
clock_tree_synthesis {*}$tree_options

# Size the clock gates by their edges, then build the tree again
# A gate's load is known only once its input has a real edge. Each round steps the gates whose output is slower than
# clock_gate_slew to the next size, and the tree is then built again over the new input pins.
set db [ord::get_db]
set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach gate $gates {
  $gate swapMaster [$db findMaster [lindex $clock_gate_sizes 0]]
}
for {set round 0} {$round < [llength $clock_gate_sizes]} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach gate $gates {
    set size [lsearch $clock_gate_sizes [[$gate getMaster] getName]]
    if {$size < [llength $clock_gate_sizes] - 1 && [get_property [get_pins [$gate getName]/GCLK] slew_max] > $clock_gate_slew} {
      $gate swapMaster [$db findMaster [lindex $clock_gate_sizes [expr {$size + 1}]]]
      incr resized
    }
  }
  puts "clock gates: round $round resized $resized of [llength $gates]"
  if {!$resized} break
}

# Give a tree of its own to each gate that is still too slow at its largest size
estimate_parasitics -placement
set largest [lindex $clock_gate_sizes end]
set behind {}
foreach gate $gates {
  if {[[$gate getMaster] getName] eq $largest && [get_property [get_pins [$gate getName]/GCLK] slew_max] > $clock_gate_slew} {
    lappend behind [get_full_name [get_nets -of_objects [get_pins [$gate getName]/GCLK]]]
  }
}
puts "clock gates: [llength $behind] with a tree behind them"

# Legalize the resized gates, those held at the clock root too
set held [lmap gate $gates { expr {[$gate getPlacementStatus] eq "FIRM" ? $gate : [continue]} }]
foreach gate $held { $gate setPlacementStatus PLACED }
detailed_placement
foreach gate $held { $gate setPlacementStatus FIRM }

# Build the trees behind the slow gates first, so that the tree above balances their delay
if {[llength $behind]} {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -clk_nets $behind
}
clock_tree_synthesis {*}$tree_options

# Time port budgets against the built tree
# The constraints are read again once the wires are estimated, so that each port counts from its clock's mean arrival
# at the registers as the wires delay it. Read before the estimate, the budgets followed a register that was near the
# mean only without wires.
set clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners
# The SRAM inputs need 50 ps of hold, which the fast corner binds. Hold buffers keep hold_setup_margin of setup slack,
# since a port register's hold window leaves its setup little room.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage clock_tree
write_db $env(FLOW_OUTPUT)
