# Tap cells
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl

# Cut rows at the macros and place taps
# The tap cell also ends each row, as the kit has no separate end cap.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]

# Cut rows that still come within the halo of a macro
# Rows are cut at the row grid, so the row next to a macro that is not aligned to it can stay too close. The part
# beside the macro goes, with its taps, and the parts east and west of it stay.
set block [ord::get_db_block]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set cut 0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set keep [$inst getBBox]
  set x1 [expr {[$keep xMin] - $halo}]
  set x2 [expr {[$keep xMax] + $halo}]
  set y1 [expr {[$keep yMin] - $halo}]
  set y2 [expr {[$keep yMax] + $halo}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {!([$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax])} continue
    set site [$row getSite]
    set step [$site getWidth]
    foreach tap [$block getInsts] {
      set at [$tap getBBox]
      if {[string match TAPCELL* [[$tap getMaster] getName]] && [$at yMin] == [$box yMin] && [$at xMax] > $x1 && [$at xMin] < $x2} {
        odb::dbInst_destroy $tap
      }
    }
    set west [expr {($x1 - [$box xMin]) / $step}]
    set east [expr {([$box xMax] - $x2) / $step}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west $step
    }
    if {$east > 0} {
      set start [expr {[$box xMax] - $east * $step}]
      odb::dbRow_create $block ${name}_east $site $start [$box yMin] $orient HORIZONTAL $east $step
    }
    incr cut
  }
}
puts "tapcells: $cut rows cut beside macros"

write_db $env(FLOW_OUTPUT)
