# Clock arrivals of one level or of the flat engine

# Load a routed level, or link the top over the slice netlist
# In the flat case no slice view is read, so every u_slice instance takes the slice's own cells and tree.
if {[info exists env(FLAT_TOP_NETLIST)]} {
  set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
  set block_lefs {}
  set block_views {}
  source flow/load.tcl
  read_verilog $env(FLAT_SLICE_NETLIST)
  read_verilog $env(FLAT_TOP_NETLIST)
  link_design -hier tde_top
  read_spef $env(FLAT_TOP_SPEF)
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $env(FLAT_SLICE_SPEF)
  }
  set flat_mode func
  set level flat
} else {
  source $env(FLOW_SETTINGS)
  source $env(FLOW_SCRIPTS)/load.tcl
  read_spef [file rootname $env(FLOW_INPUT)].spef
  set level $env(FLOW_TOP)
}

# Propagate the built tree
# Derates are removed, so that each arrival is the insertion delay of the corner and skew holds no derate.
set clock_tree_built 1
read_sdc $env(REPORT_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Write the rising arrival at every clock pin of registers, macros and blocks
set sinks [all_registers -clock_pins]
puts "clock: $level at $corner, [llength $sinks] clock pins"
set file [open $env(REPORT_OUT)/arrivals.tsv w]
puts $file "pin\tmaster\tclock\tearly\tlate"
foreach pin $sinks {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} [string trim $line] -> clock early late]} {
      puts $file [join [list [get_full_name $pin] $master $clock $early $late] \t]
      set found 1
    }
  }
  if {!$found} {
    puts $file [join [list [get_full_name $pin] $master - - -] \t]
  }
}
close $file
puts "clock: arrivals in $env(REPORT_OUT)/arrivals.tsv"
