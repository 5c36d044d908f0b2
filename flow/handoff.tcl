# Netlists and constraints of a routed level

# Load at the corners of the final stage
# The port budgets count from the register nearest the mean clock arrival over these corners, as when the final
# database was timed.
set flow_corners {SS FF TT}
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
set level $env(FLOW_TOP)
set mode $env(HANDOFF_MODE)
set views $env(HANDOFF_OUT)

# Write the netlists once, with every cell and with the logic alone
if {$mode eq "func"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP.*)$} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  set file [open $env(HANDOFF_WORK)/$level.physical_cells.txt w]
  puts $file [join [lsort $physical] \n]
  close $file
  write_verilog -include_pwr_gnd $views/verilog/$level.physical.v
  write_verilog -remove_cells $physical $views/verilog/$level.v
  puts "handoff: $level netlists written, [llength $physical] kinds of physical cell left out of $level.v"
}

# Write the constraints as the final database reads them
read_spef [file rootname $env(FLOW_INPUT)].spef
set clock_tree_built 1
read_sdc $env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
foreach clock {core_clk ring_clk} {
  puts "handoff: $level $mode port budgets of $clock count from [get_full_name [lindex [at_mean_arrival $clock] end]]"
}
write_sdc $views/sdc/$level.$mode.sdc
puts "handoff: $level $mode constraints written"
