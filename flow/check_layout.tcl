# Layout checks
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
source $env(FLOW_SCRIPTS)/clock_root.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc fail {text} {
  global failures
  puts "check: FAIL $text"
  incr failures
}
proc pass {text} { puts "check: pass $text" }
proc um {value} { format %.3f [expr {$value / $::micron}] }

# Apply a test case's deliberate fault
if {$env(FLOW_CASE) ne ""} {
  puts "check: applying $env(FLOW_CASE)"
  source $env(FLOW_CASE)
}

# Outline proportion
set ratio [expr {double([$die dx]) / [$die dy]}]
if {![info exists width_over_height]} {
  pass [format "die %s x %s um" [um [$die dx]] [um [$die dy]]]
} elseif {abs($ratio - $width_over_height) > 0.01 * $width_over_height} {
  fail [format "die is %s x %s um, not %.2f:1" [um [$die dx]] [um [$die dy]] $width_over_height]
} else {
  pass [format "die %s x %s um" [um [$die dx]] [um [$die dy]]]
}

# Utilization of cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
if {![info exists utilization_band]} {
  pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
} elseif {$utilization < [lindex $utilization_band 0] || $utilization > [lindex $utilization_band 1]} {
  lassign $utilization_band low high
  fail [format "utilization %.1f%% outside %.1f%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] \
    [expr {$cell_area / $micron / $micron}] [expr {$macro_area / $micron / $micron}]]
}

# Macros inside the core, on the row grid, apart, fixed and facing the logic
set site [expr {round(0.054 * $micron)}]
set row [expr {round(0.27 * $micron)}]
set legal 1
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"; set legal 0
  }
  if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
    fail "macro $name is off the site and row grid"; set legal 0
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"; set legal 0
  }
  set allowed [dict get $macro_orients [[$inst getMaster] getName]]
  if {[$inst getOrient] ni $allowed} {
    fail "macro $name is [$inst getOrient], not one of $allowed"; set legal 0
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"; set legal 0
    }
  }
}
if {$legal} { pass "[llength $macros] macros inside the core, on grid, apart and facing the logic" }

# Pins on their edges and layers
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "port [$bterm getName] has no pin"; incr wrong; continue }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
      if {[$box yMax] >= [$die yMax]} { lappend edges top }
      if {[$box xMin] <= [$die xMin]} { lappend edges left }
      if {[$box xMax] >= [$die xMax]} { lappend edges right }
      foreach {pattern edge} $pin_sides { if {[string match $pattern [$bterm getName]]} break }
      if {$edge ni $edges || $layer ni $pin_layers} {
        if {$wrong < 10} { fail "port [$bterm getName] is on [join $edges /] $layer, not $edge [join $pin_layers /]" }
        incr wrong
      }
    }
  }
}
if {!$wrong} { pass "every signal port on its edge and layers" }

# Routing layers against the limits
set limits [read [open $env(FLOW_LIMITS)]]
if {[regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] && $max_layer ne $top_layer} {
  fail "routing reaches $max_layer, the limit is $top_layer"
} else {
  pass "signals route $min_signal_layer to $max_layer"
}

# Supply pins on their nets
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr loose }
  }
}
if {$loose} { fail "$loose supply pins are not on a supply net" } else { pass "every supply pin is on its net" }

# Supply grid, with the cells legalized in memory so that they sit on their rails
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "grid of $net: $message" } else { pass "grid of $net is connected" }
}

# Keep-outs around macros
set halo [expr {round($macro_halo * $micron)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      break
    }
  }
}
if {$intruders} { fail "$intruders cells within $macro_halo um of a macro" } else { pass "no cell within $macro_halo um of a macro" }

# Plain channel between west and east slices
set slices [lmap inst $macros { expr {[[$inst getMaster] getName] eq "tde_slice" ? $inst : [continue]} }]
if {[llength $slices]} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west [tcl::mathfunc::max {*}[lmap inst $slices { expr {[[$inst getBBox] xMax] < $middle ? [[$inst getBBox] xMax] : [continue]} }]]
  set east [tcl::mathfunc::min {*}[lmap inst $slices { expr {[[$inst getBBox] xMin] > $middle ? [[$inst getBBox] xMin] : [continue]} }]]
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$box xMax] <= $west || [$box xMin] >= $east} continue
    foreach slice $slices {
      if {[$box yMax] > [[$slice getBBox] yMin] && [$box yMin] < [[$slice getBBox] yMax]} { incr inside; break }
    }
  }
  if {$east - $west > $channel_limit * $micron || $inside} {
    fail "channel between the slices is [um [expr {$east - $west}]] um wide and holds $inside cells"
  } else {
    pass "channel between the slices is [um [expr {$east - $west}]] um wide and plain"
  }
}

# Scan chains from each scan input
# Repair may have put buffers anywhere along a chain, so each step searches through buffers and inverters.
proc chain_step {net} {
  set nets [list $net]
  set seen {}
  set found {}
  while {[llength $nets] && [dict size $seen] < 64} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[string match {scan_out*} [$port getName]]} { dict set found port [$port getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[[$inst getMaster] isBlock]} { dict set found block $inst }
      if {[regexp {^(BUF|INV|HB)} $master]} { lappend nets [[$inst findITerm Y] getNet] }
    }
  }
  foreach kind {port block} {
    if {[dict exists $found $kind]} { return [list $kind [dict get $found $kind]] }
  }
  return {}
}
set chained 0
set flops 0
foreach inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { incr flops } }
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]} }]] {
  set index [string range $name 8 end-1]
  set net [[$block findBTerm $name] getNet]
  set length 0
  set clocks {}
  set end ""
  while {$length <= $flops} {
    lassign [chain_step $net] kind found
    if {$kind eq "block" && !$length} { set end block; break }
    if {$kind ne "flop"} { set end $found; break }
    incr length
    set clock [clock_root [$found findITerm CLK]]
    if {$clock ni $clocks} { lappend clocks $clock }
    set net [[$found findITerm QN] getNet]
  }
  if {$end eq "block"} continue
  incr chained $length
  if {$length > $chain_limit || [llength $clocks] > 1 || $end ne "scan_out\[$index\]"} {
    fail "chain $index: $length flops on [join $clocks /], ends at '$end'"
  }
}
if {$chained != $flops} { fail "chains hold $chained of $flops scan flops" } else { pass "$flops scan flops in chains of at most $chain_limit, one clock each" }

# Constraints
read_sdc $env(FLOW_SDC)
check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $env(FLOW_REPORTS)/check_setup.txt
set setup [read [open $env(FLOW_REPORTS)/check_setup.txt]]
if {[regexp {Warning} $setup]} { fail "constraints leave gaps: [string trim [lindex [split $setup \n] 0]]" } else { pass "every endpoint is constrained" }

if {$failures} {
  puts "check: FAIL, $failures faults"
  exit 1
}
puts "check: all passed"
