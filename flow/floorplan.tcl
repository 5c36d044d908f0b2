# Floorplan
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl

# Read the netlist
read_verilog $env(FLOW_NETLIST)
link_design $env(FLOW_TOP)
read_sdc $env(FLOW_SDC)
source $platform/setRC.tcl

# Measure cells and macros
# Flops count at the area of their scan twins, which replace them in the next stage.
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set master [$db findMaster SDF${edge}x${drive}_$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the outline
set row_height 0.27
set site_width 0.054
if {$env(FLOW_TOP) eq "tde_slice"} {

  # The die is a rectangle of the given proportion, and rows and sites fit it exactly. Taps are counted by rows.
  # Rows snap to the nearest whole row, so that the outline stays within half a row of the target.
  set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
  set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $micron / $micron}]
  set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
  for {set pass 0} {$pass < 2} {incr pass} {
    set core_height [expr {sqrt($core_area / $width_over_height)}]
    set rows [expr {int(round($core_height / $row_height))}]
    set die_height [expr {$rows * $row_height + 2 * $core_margin}]
    set die_width [expr {$die_height * $width_over_height}]
    set core_width [expr {$die_width - 2 * $core_margin}]
    set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
    set core_area [expr {($cell_area * $cell_growth + $taps * $tap_area + $macro_area) / $utilization}]
  }

} else {

  # The slices stand two above and two below the spine, with the channel between west and east.
  set slice [$db findMaster tde_slice]
  set slice_width [expr {[$slice getWidth] / $micron}]
  set slice_height [expr {[$slice getHeight] / $micron}]
  set spine [expr {ceil($spine_height / $row_height) * $row_height}]
  set core_width [expr {2 * ($slice_width + $slice_margin) + $slice_channel}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {2 * ($slice_height + $slice_margin) + $spine}]
  set rows [expr {int(ceil($core_height / $row_height))}]
  set die_height [expr {$rows * $row_height + 2 * $core_margin}]
  set die_width [expr {$core_width + 2 * $core_margin}]
}
set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, %d rows of %d sites" \
  $cell_area $macro_area $die_width $die_height $rows $sites]

# Make the rows
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Make the tracks
source $platform/openRoad/make_tracks.tcl

# Record the outline
set report [open $env(FLOW_REPORTS)/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ndie_um %.3f %.3f\nrows %d\nsites %d" \
  $cell_area $macro_area $die_width $die_height $rows $sites]
close $report
write_db $env(FLOW_OUTPUT)
