# Macro placement
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]
set row_height 0.27
set site_width 0.054

# Find macros by master
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc size_of {inst} {
  set master [$inst getMaster]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]
}

# Snap to sites and rows
proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# Find the grids that a macro's corner must meet, in database units
# Besides the site and row grid, each pin layer needs the macro's pins on its tracks, or the router finds no way in.
# Every axis gets a list of {pitch remainder} pairs.
proc grid_rules {inst orient} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set core [$block getCoreArea]
  set site [expr {round($::site_width * $::micron)}]
  set row [expr {round($::row_height * $::micron)}]
  set rules [dict create x [list [list $site [expr {[$core xMin] % $site}]]] y [list [list $row [expr {[$core yMin] % $row}]]]]
  set seen {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] in $seen} continue
        lappend seen [$layer getName]
        set tracks [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set axis y
          lassign [$tracks getGridPatternY 0] origin count pitch
          set center [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$orient in {MX R180}} { set center [expr {[$master getHeight] - $center}] }
        } else {
          set axis x
          lassign [$tracks getGridPatternX 0] origin count pitch
          set center [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$orient in {MY R180}} { set center [expr {[$master getWidth] - $center}] }
        }
        dict lappend rules $axis [list $pitch [expr {($origin - $center) % $pitch}]]
      }
    }
  }
  return $rules
}

# Move a coordinate in one direction to the first place that meets all its grids
proc meet {value rules direction} {
  for {set step 0} {$step < 100000} {incr step} {
    set place [expr {$value + $direction * $step}]
    set met 1
    foreach rule $rules {
      lassign $rule pitch remainder
      if {$place % $pitch != $remainder} { set met 0; break }
    }
    if {$met} { return $place }
  }
  error "macros: no place meets the grids $rules"
}

# Place a macro at or below and left of a point, or in the given directions
proc put {inst x y orient {x_direction -1} {y_direction -1}} {
  set rules [grid_rules $inst $orient]
  set x [meet [expr {round($x * $::micron)}] [dict get $rules x] $x_direction]
  set y [meet [expr {round($y * $::micron)}] [dict get $rules y] $y_direction]
  set x [expr {$x / $::micron}]
  set y [expr {$y / $::micron}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "macros: %-40s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
  return [list $x $y]
}

if {$env(FLOW_TOP) eq "tde_slice"} {

  # Pair the staging macros into banks
  # The two halves of a bank share one address, so the net on addr_in[0] tells the banks apart.
  set banks {}
  foreach inst [macros_of fakeram_256x128] {
    dict lappend banks [[[$inst findITerm addr_in\[0\]] getNet] getName] $inst
  }
  set banks [dict values $banks]
  if {[llength $banks] != 2 || [llength [lindex $banks 0]] != 2 || [llength [lindex $banks 1]] != 2} {
    error "macros: expected two staging banks of two macros, found $banks"
  }

  # Stand the staging banks at the east end
  # Each bank's two columns face one shared channel, which holds its write buffer and read registers. The two banks
  # stand back to back, and the east column backs onto the core edge. Pins are on the left edge, so R0 faces west and MY east.
  lassign [size_of [lindex $banks 0 0]] width height
  set top [expr {$core_top - $height}]
  set x [expr {$core_right - $width}]
  foreach bank [lreverse $banks] {
    lassign $bank west east
    set x [lindex [put $east $x $top R0] 0]
    set x [lindex [put $west [expr {$x - $macro_channel - $width}] $top MY] 0]
    set x [expr {$x - $width - $macro_gap}]
  }

  # Stack the inline and gather stores at the west end, near the intake
  set inline [macros_of fakeram7_64x256]
  set gather [macros_of fakeram7_128x64]
  lassign [size_of $inline] width height
  lassign [put $inline $core_left [expr {$core_top - $height}] MY 1 -1] -> below
  lassign [size_of $gather] width height
  put $gather $core_left [expr {$below - $height - $macro_gap}] MY 1 -1

} else {

  # Stand the slices two below and two above the spine
  # Slices 0 and 2 are on the west. The lower ones are mirrored so that their port edges face up to the spine.
  set slices [macros_of tde_slice]
  lassign [size_of [lindex $slices 0]] width height
  set west [expr {$core_left + $slice_margin}]
  set east [expr {$west + $width + $slice_channel}]
  set lower [expr {$core_bottom + $slice_margin}]
  set spine_bottom [expr {$lower + $height}]
  set spine_top [expr {$spine_bottom + ceil($spine_height / $row_height) * $row_height}]
  foreach inst $slices {
    regexp {(\d+)$} [$inst getName] -> index
    set x [expr {$index % 2 ? $east : $west}]
    if {$index < 2} {
      put $inst $x $lower MX 1 1
    } else {
      put $inst $x $spine_top R0 1 1
    }
  }

  # Stand the tag-context macros in the spine, east of the pin field
  set x [expr {$core_left + $slice_margin + $pin_field_width}]
  foreach inst [macros_of fakeram_256x64] {
    lassign [size_of $inst] width height
    set x [lindex [put $inst $x [expr {($spine_bottom + $spine_top - $height) / 2}] MY 1 -1] 0]
    set x [expr {$x + $width + $macro_channel}]
  }

  # Put the four slice clock gates at the clock root, in the middle of the spine
  # Each gate is found by the slice whose clock pin it drives, and stands on the side of the root toward its slice.
  set middle [expr {($core_left + $core_right) / 2}]
  foreach inst $slices {
    set net [[$inst findITerm core_clk] getNet]
    set gate [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} { error "macros: [$inst getName] is not clocked by a gate" }
    regexp {(\d+)$} [$inst getName] -> index
    set x [expr {$middle + ($index % 2 ? 2.0 : -4.0)}]
    set y [expr {$index < 2 ? $spine_bottom + 8.0 : $spine_top - 8.0}]
    set row [lindex [lmap row [$block getRows] { expr {[[$row getBBox] yMin] <= $y * $micron && [[$row getBBox] yMax] > $y * $micron ? $row : [continue]} }] 0]
    $gate setOrient [$row getOrient]
    $gate setLocation [expr {round([snap $x $core_left $site_width] * $micron)}] [[$row getBBox] yMin]
    $gate setPlacementStatus FIRM
    puts "macros: [$gate getName] at the clock root for [$inst getName]"
  }
}

write_db $env(FLOW_OUTPUT)
