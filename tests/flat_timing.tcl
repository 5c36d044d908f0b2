# Flat timing of the engine

# Load the kit and every level's SRAM views at this session's corner
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
set block_lefs {}
set block_views {}
source flow/load.tcl

# Link the top over the slice netlist
# No slice view is read, so every u_slice instance takes the slice's own cells.
puts "flat: slice netlist $env(FLAT_SLICE_NETLIST), top netlist $env(FLAT_TOP_NETLIST)"
read_verilog $env(FLAT_SLICE_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design -hier tde_top

# Annotate the top and each slice copy
puts "flat: slice parasitics $env(FLAT_SLICE_SPEF), top parasitics $env(FLAT_TOP_SPEF)"
read_spef $env(FLAT_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $env(FLAT_SLICE_SPEF)
}

# Constraints of the mode
set flat_mode $env(FLAT_MODE)
set clock_tree_built 1
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "flat: $flat_mode at $corner, [llength [all_registers]] registers"

# Name the registers that the port budgets count from
foreach clock {core_clk ring_clk} {
  puts "flat: port budgets of $clock count from [get_full_name [lindex [at_mean_arrival $clock] end]]"
}

# Check the constraints
set reports $env(FLAT_REPORTS)
check_setup -verbose > $reports/check_setup.txt

# List drivers without parasitics that have loads
# The annotation report also lists outputs that drive nothing (unused adder carries and SRAM read bits), which need none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set file [open $reports/annotation.txt w]
puts $file $annotation
close $file
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $driver] || ([llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1)} {
    lappend loaded $name
  }
}
set file [open $reports/unannotated_loads.txt w]
puts $file "unannotated drivers with loads: [llength $loaded]"
foreach name $loaded { puts $file $name }
close $file

# Report slack
report_worst_slack -max -digits 2 > $reports/summary.txt
report_worst_slack -min -digits 2 >> $reports/summary.txt
report_tns -max -digits 2 >> $reports/summary.txt
report_tns -min -digits 2 >> $reports/summary.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 2 > $reports/setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 2 > $reports/hold.txt
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format summary -no_line_splits \
  -digits 2 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format summary -no_line_splits \
  -digits 2 > $reports/hold_ends.txt
report_clock_latency -digits 2 > $reports/latency.txt
puts "flat: reports in $reports"
