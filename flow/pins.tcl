# Pin placement
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $micron}]
set die_right [expr {[$die xMax] / $micron}]
set die_top [expr {[$die yMax] / $micron}]
set middle [expr {($die_left + $die_right) / 2}]

# Collect ports in interface order
# A bus keeps its bits in rising order.
proc ports_in_order {patterns} {
  global placed
  set found {}
  set names [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]]
  foreach pattern $patterns {
    foreach name $names {
      if {[string match $pattern $name] && ![info exists placed($name)]} {
        lappend found $name
        set placed($name) 1
      }
    }
  }
  return $found
}

# Put a pin on the nearest track of its layer, on an edge
proc put_pin {name layer edge along} {
  global die_right die_top
  set block [ord::get_db_block]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set grid [expr {$edge in {left right} ? [$tracks getGridY] : [$tracks getGridX]}]
  set step [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set first [lindex $grid 0]
  set along [expr {($first + round(($along * $micron - $first) / double($step)) * $step) / $micron}]
  set location [dict get [list bottom [list $along 0] left [list 0 $along] right [list $die_right $along]] $edge]
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Spread a run of pins over a stretch of an edge
# Neighbours take the layers in turn, so that pins of one layer stand several places apart.
proc spread {names edge layers from to} {
  set count [llength $names]
  if {!$count} return
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    put_pin $name [lindex $layers [expr {$index % [llength $layers]}]] $edge [expr {$from + ($index + 0.5) * $step}]
    incr index
  }
}

if {$env(FLOW_TOP) eq "tde_slice"} {

  # Place the core clock at the middle of the edge
  set clock_gap 1.0
  place_pin -pin_name core_clk -layer [lindex $pin_layers end] -location [list $middle 0] -force_to_die_boundary
  set placed(core_clk) 1

  # Place the rest west and east of it
  set west [ports_in_order $pins_west]
  set east [ports_in_order $pins_east]
  spread $west bottom $pin_layers [expr {$die_left + $pin_corner_margin}] [expr {$middle - $clock_gap}]
  spread $east bottom $pin_layers [expr {$middle + $clock_gap}] [expr {$die_right - $pin_corner_margin}]
  puts "pins: [llength $west] west of core_clk, [llength $east] east of it"

} else {

  # Find the spine between the slices
  set spine_bottom 0
  set spine_top $die_top
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tde_slice"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax] / $micron)}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin] / $micron)}]
    }
  }

  # Host side on the west and egress on the east, both within the spine
  set west [ports_in_order $pins_west]
  set east [ports_in_order $pins_east]
  spread $west left [dict get $side_layers left] [expr {$spine_top - 1.0}] [expr {$spine_bottom + 1.0}]
  spread $east right [dict get $side_layers right] [expr {$spine_top - 1.0}] [expr {$spine_bottom + 1.0}]

  # Ring, scan and the ring clock on the south, around the channel between the slices
  set south [ports_in_order $pins_south]
  spread $south bottom [dict get $side_layers bottom] [expr {$middle - $south_pin_span / 2}] [expr {$middle + $south_pin_span / 2}]
  puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"
}

# Check that every port has a pin
set missing [lmap bterm [$block getBTerms] { expr {[info exists placed([$bterm getName])] ? [continue] : [$bterm getName]} }]
if {[llength $missing]} { error "pins: no place for [join $missing]" }

write_db $env(FLOW_OUTPUT)
