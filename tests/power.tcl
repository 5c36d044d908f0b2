# Power of a traced bench run

# Read the typical libraries
# The kit's cells come first, because the first library read sets the units.
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach view [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                     SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the top with its slices
read_verilog $env(POWER_SLICE_NETLIST)
read_verilog $env(POWER_TOP_NETLIST)
link_design tde_top
set slices [get_cells -filter "ref_name == tde_slice"]
set leaves [get_cells -hierarchical -filter "is_hierarchical == false"]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
puts "power: linked [llength $slices] slices, [llength $leaves] cells, [llength $macros] macros"
if {[llength $slices] != 4} {
  puts "FAIL the top holds [llength $slices] slices, expected 4"
  exit 1
}

# Constrain the functional mode
read_sdc $env(POWER_SDC)
set_propagated_clock [all_clocks]

# Read each level's parasitics, the slice's once for every copy
if {$env(POWER_TOP_SPEF) ne ""} {
  read_spef $env(POWER_TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $env(POWER_SLICE_SPEF)
  }
  puts "power: parasitics $env(POWER_TOP_SPEF) and $env(POWER_SLICE_SPEF)"
} else {
  puts "power: parasitics none, pin loads only"
}

# Annotate the window's activity
read_vcd -scope $env(POWER_SCOPE) -nets $env(POWER_VCD)
report_activity_annotation

# Find the clock network
# A cell counts there when every output it has is a clock pin, as in the timer's own Clock group.
set clock_cells {}
foreach cell $leaves {
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {![llength $outputs]} continue
  set clock 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
      break
    }
  }
  if {$clock} {
    lappend clock_cells $cell
  }
}
puts "power: [llength $clock_cells] cells in the clock network"

# Report groups, macros, the clock network and every cell
report_power -digits 4
report_power -digits 6 -format json > $env(POWER_OUT)/groups.json
report_power -digits 6 -instances $macros -format json > $env(POWER_OUT)/macros.json
report_power -digits 6 -instances $clock_cells -format json > $env(POWER_OUT)/clock.json
report_power -digits 6 -instances $leaves -format json > $env(POWER_OUT)/cells.json
puts "power: reports in $env(POWER_OUT)"
