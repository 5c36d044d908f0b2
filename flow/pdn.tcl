# Power grid
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the core
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach {layer width spacing offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch [dict get $strap_pitches $layer] -offset $offset
}
set layers [concat [lrange $rail_layers end end] [lmap {layer width spacing offset} $straps { set layer }]]
add_pdn_connect -grid core -layers [lrange $rail_layers 0 1]
foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
  add_pdn_connect -grid core -layers [list $lower $upper] {*}[expr {[dict exists $cut_pitch $upper] ? [list -cut_pitch [dict get $cut_pitch $upper]] : {}}]
}

# Join the SRAMs' M4 supply stripes from the straps above
# The drop analysis draws an SRAM's current from the middle of each of its M4 stripes, which run the macro's width.
# The core straps cross a macro only every 5.4 um, so a narrow SRAM fed its current through up to 2.7 um of stripe
# and dropped twice as much as the others. Where the settings ask for it, every SRAM gets straps of its own, a pair
# through its centre and more at a finer pitch.
foreach master $macro_masters {
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master
  add_pdn_connect -grid $master -layers {M4 M5}
  if {[info exists macro_straps]} {
    lassign $macro_straps layer width spacing pitch
    set size [expr {[[[ord::get_db] findMaster $master] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    add_pdn_stripe -grid $master -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset [expr {fmod($size / 2 - $width / 2, $pitch)}]
    add_pdn_connect -grid $master -layers [list $layer [lindex $layers [expr {[lsearch $layers $layer] + 1}]]]
  }
}

# Join the slices' supply pins from the straps above
if {[info exists block_supply_layer]} {
  set above [lindex $layers [expr {[lsearch $layers $block_supply_layer] + 1}]]
  define_pdn_grid -name blocks -voltage_domains CORE -macro -cells tde_slice
  add_pdn_connect -grid blocks -layers [list $block_supply_layer $above] {*}[expr {[dict exists $cut_pitch $above] ? [list -cut_pitch [dict get $cut_pitch $above]] : {}}]
}

pdngen

# Record the bump sites
# Each bump joins the top straps of its own net under its pad. These points are written as sign-off's supply sources.
if {[info exists bump_pitch]} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  foreach net {VDD VSS} {
    set columns($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_pin_layer} continue
        lappend columns($net) [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $micron}]
      }
    }
    set columns($net) [lsort -real -unique $columns($net)]
    set sources($net) {}
  }
  lassign $bump_offset x0 y0
  set count 0
  for {set row 0} {$y0 + $row * $bump_pitch < [$die yMax] / $micron} {incr row} {
    for {set column 0} {$x0 + $column * $bump_pitch < [$die xMax] / $micron} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set x [expr {$x0 + $column * $bump_pitch}]
      set under [lmap strap $columns($net) { expr {abs($strap - $x) <= $bump_width / 2 ? $strap : [continue]} }]
      if {![llength $under]} { error "pdn: no $net strap under the bump at $x" }
      foreach strap $under {
        lappend sources($net) [format {["%s", %.3f, %.3f]} $supply_pin_layer $strap [expr {$y0 + $row * $bump_pitch}]]
      }
      incr count
    }
  }
  set report [open $env(FLOW_REPORTS)/bumps.toml w]
  foreach net {VDD VSS} {
    puts $report "sources.$net = \[[join $sources($net) {, }]\]"
  }
  close $report
  puts "pdn: $count bumps, [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS points"
}

write_db $env(FLOW_OUTPUT)
