# Clock tree and hold buffers of one level

# Load the routed level
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
read_spef [file rootname $env(FLOW_INPUT)].spef
set level $env(FLOW_TOP)
set mode $env(REPORT_MODE)
set out $env(REPORT_OUT)
puts "tree: $level $mode at $corner"

# Propagate the built tree
# Derates are removed at both corners, so that arrivals are the insertion delays of the corner and skew holds no derate.
set clock_tree_built 1
read_sdc $env(REPORT_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]

proc fail {text} {
  puts "FAIL tree: $text"
  exit 1
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}

# Input pin by which the tree passes a cell, or nothing for a load
proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return CLK }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { return A }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Hardened level below this one. The SRAMs are blocks in their abstracts too.
proc is_level_block {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] && ![string match fakeram* [$master getName]]}]
}

# Rising-edge arrival of a clock at a pin as {early late} in ps
# An inverted branch carries the rising edge as a falling transition, so either transition is taken.
proc edge_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" [string trim $line] -> rise_early rise_late fall_early fall_late]} {
      if {$rise_late ne "---"} { return [list $rise_early $rise_late] }
      if {$fall_late ne "---"} { return [list $fall_early $fall_late] }
    }
  }
  return {- -}
}

# Collect the register masters and clock pins
set register_masters {}
foreach cell [all_registers -cells] {
  dict set register_masters [get_property $cell ref_name] 1
}
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [sta::sta_to_db_pin $pin] $pin
}
if {![dict size $sink_pins]} { fail "$level has no register clock pins" }

# Follow the hold buffer chains
# A chain is rooted at the hold buffer that no other hold buffer drives through buffers. Its endpoints are the first
# pins past the buffers that follow it. A chain that starts at an input port or a block's output is a port chain,
# because its launch is no register of this level.
proc chain_root {inst} {
  set root $inst
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list $root -] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list $root "port [$bterm getName]"] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list $root -] }
    set driving [$driver getInst]
    if {![is_buffer $driving]} {
      set kind [expr {[is_level_block $driving] ? "block" : "cell"}]
      return [list $root "$kind [pin_name $driver] [[$driving getMaster] getName]"]
    }
    set inst $driving
    if {[string match hold* [$inst getName]]} { set root $inst }
  }
  fail "buffer loop behind [$root getName]"
}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[is_level_block $inst]} { return ports }
  if {[string match fakeram* $name]} { return sram }
  if {[dict exists $::register_masters $name]} {
    if {[[$iterm getMTerm] getName] eq "SI"} { return scan }
    return functional
  }
  if {[string match ICG* $name]} { return functional }
  return other
}

set class_order {ports sram scan functional other}
set hold_buffers {}
set chains {}
set endpoints {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [is_buffer $inst]} { lappend hold_buffers $inst }
}
if {![llength $hold_buffers]} { fail "$level has no hold buffers (instances hold*)" }

foreach inst $hold_buffers {
  lassign [chain_root $inst] root start
  if {$root ne $inst} continue
  set from_port [regexp {^(port|block) } $start]
  set members [list $inst]
  set ends {}
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list "[$bterm getName]" port ports] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        if {[string match hold* [$load getName]]} { lappend members $load }
        lappend nets [[$load getFirstOutput] getNet]
      } else {
        lappend ends [list [pin_name $iterm] [[$load getMaster] getName] [expr {$from_port ? "ports" : [endpoint_class $iterm]}]]
      }
    }
  }
  set classes [lsort -unique [lmap end $ends { lindex $end 2 }]]
  set class other
  foreach each [lreverse $class_order] {
    if {$each in $classes} { set class $each }
  }
  lappend chains [list [$inst getName] $start $class [llength $classes] $members $ends]
  foreach end $ends { lappend endpoints [list {*}$end [$inst getName]] }
}
set chained 0
foreach chain $chains { incr chained [llength [lindex $chain 4]] }
puts "tree: [llength $hold_buffers] hold buffers in [llength $chains] chains to [llength $endpoints] endpoints"
if {$chained != [llength $hold_buffers]} { fail "$chained of [llength $hold_buffers] hold buffers lie in a chain" }

# Write the chains and their endpoints
if {$corner eq "SS"} {
  set file [open $out/hold_buffers.tsv w]
  puts $file "buffer\tmaster\tchain\tclass"
  foreach chain $chains {
    foreach member [lindex $chain 4] {
      puts $file [join [list [$member getName] [[$member getMaster] getName] [lindex $chain 0] [lindex $chain 2]] \t]
    }
  }
  close $file
  set file [open $out/hold_chains.tsv w]
  puts $file "chain\tstart\tclass\tclasses\tbuffers\tendpoints"
  foreach chain $chains {
    puts $file [join [list [lindex $chain 0] [lindex $chain 1] [lindex $chain 2] [lindex $chain 3] \
                        [llength [lindex $chain 4]] [llength [lindex $chain 5]]] \t]
  }
  close $file
  set file [open $out/hold_endpoints.tsv w]
  puts $file "pin\tmaster\tclass\tchain"
  foreach end $endpoints { puts $file [join $end \t] }
  close $file
}

# Time the hold paths of a sample of each class's endpoints
# At most hold_sample endpoints a class are timed, spread evenly over the sorted pins, to bound the run time.
# Launch and capture are the clock arrivals at the launching and capturing clock pins, and skew is capture less launch.
if {$corner eq "FF"} {
  set hold_sample 2000
  set file [open $out/hold_paths.tsv w]
  puts $file "pin\tclass\tsample\tstart\tlaunch\tcapture\tskew\tlibrary\trequirement\tdata\thold_delay\tslack"
  foreach class $class_order {
    set pins {}
    foreach end $endpoints {
      if {[lindex $end 2] eq $class} { lappend pins [lindex $end 0] }
    }
    set pins [lsort -unique $pins]
    set count [expr {min([llength $pins], $hold_sample)}]
    set timed 0
    for {set sample 0} {$sample < $count} {incr sample} {
      set index [expr {$sample * [llength $pins] / $count}]
      set name [lindex $pins $index]
      set pin [get_ports -quiet $name]
      if {$pin eq ""} { set pin [get_pins -quiet $name] }
      if {$pin eq ""} { fail "no pin $name in the timing graph" }
      # Time an endpoint, or a pin inside the logic through it
      set ends [find_timing_paths -path_delay min -to $pin]
      if {![llength $ends]} { set ends [find_timing_paths -path_delay min -through $pin] }
      if {![llength $ends]} {
        puts $file [join [list $name $class $count - - - - - - - - -] \t]
        continue
      }
      set end [lindex $ends 0]
      set start [$end startpoint]
      set launch -
      if {![get_property $start is_port]} {
        set start_cell [get_cells -of_objects $start]
        set clock_pin [get_pins -quiet -of_objects $start_cell -filter is_register_clock]
        if {$clock_pin ne "" && ![is_level_block [sta::sta_to_db_inst $start_cell]]} {
          set launch [get_property $clock_pin arrival_min_rise]
        }
      }
      set capture [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
      set required [expr {[$end data_required_time] * 1e12}]
      set arrival [expr {[$end data_arrival_time] * 1e12}]

      # Sum the delay of the hold buffers on the path
      set hold_delay 0.0
      set previous ""
      foreach point [$end points] {
        set point_name [get_full_name [$point pin]]
        if {$previous ne "" && [regexp {^hold[^/]*/Y$} $point_name]} {
          set hold_delay [expr {$hold_delay + ([$point arrival] - $previous) * 1e12}]
        }
        set previous [$point arrival]
      }

      set skew [expr {$launch eq "-" ? "-" : [format %.2f [expr {$capture - $launch}]]}]
      set data [expr {$launch eq "-" ? "-" : [format %.2f [expr {$arrival - $launch}]]}]
      puts $file [join [list $name $class $count [get_full_name $start] \
        [expr {$launch eq "-" ? "-" : [format %.2f $launch]}] [format %.2f $capture] $skew \
        [format %.2f [expr {[$end margin] * 1e12}]] [format %.2f [expr {$required - $capture}]] $data \
        [format %.2f $hold_delay] [format %.2f [expr {[$end slack] * 1e12}]]] \t]
      incr timed
    }
    puts "tree: $class, $timed hold paths timed of $count sampled of [llength $pins] endpoints"
  }
  close $file
  puts "tree: hold paths in $out/hold_paths.tsv"
  exit 0
}

# Walk the core_clk tree from its port
# Each net's routed length is the sum of its wire segments in the database, along their center lines, vias left out.
# A cell's level counts the tree cells between the port and it, so the port drives level 0.
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "$level has no core_clk port" }
set tree_file [open $out/tree.tsv w]
puts $tree_file "cell\tmaster\tlevel\tparent\tx\ty\twire\tearly\tlate\tsinks\tcells\tloads"
set sink_file [open $out/sinks.tsv w]
puts $sink_file "pin\tmaster\tdriver\tgate\tbuffers\tx\ty\tearly\tlate"
set queue [list [list [$port getNet] core_clk -1 - - 0]]
set cells 0
set reached {}
set unrouted {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net driver depth parent gate buffers
  set queue [lrange $queue 1 end]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    set length 0
  } else {
    set length [expr {[$wire getLength] / $unit}]
  }
  set sinks 0
  set children 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[tree_input $load] eq [[$iterm getMTerm] getName]} {
      set name [$load getName]
      if {[string match ICG* [[$load getMaster] getName]]} {
        lappend queue [list [[$load getFirstOutput] getNet] $name [expr {$depth + 1}] $driver $name 0]
      } else {
        lappend queue [list [[$load getFirstOutput] getNet] $name [expr {$depth + 1}] $driver $gate [expr {$buffers + 1}]]
      }
      incr children
    } elseif {[dict exists $sink_pins $iterm]} {
      set pin [dict get $sink_pins $iterm]
      lassign [center $load] x y
      puts $sink_file [join [list [get_full_name $pin] [[$load getMaster] getName] $driver $gate $buffers \
        [format %.3f $x] [format %.3f $y] {*}[edge_arrival $pin core_clk]] \t]
      dict set reached $iterm 1
      incr sinks
    } else {
      incr loads
    }
  }
  if {$depth < 0} {
    lassign {- - -} x y master
    set arrival {0 0}
  } else {
    set inst [$block findInst $driver]
    lassign [center $inst] x y
    set master [[$inst getMaster] getName]
    set arrival [edge_arrival [get_pins [pin_name [$inst getFirstOutput]]] core_clk]
    incr cells
  }
  puts $tree_file [join [list $driver $master $depth $parent $x $y [format %.3f $length] {*}$arrival $sinks $children $loads] \t]
}
close $tree_file
close $sink_file
puts "tree: $cells tree cells and [dict size $reached] clock pins under core_clk"
if {!$cells} { fail "no tree cell under core_clk" }
if {[llength $unrouted]} { puts "tree: [llength $unrouted] tree nets have no routed wire, the first [lindex $unrouted 0]" }

# Count the clock pins of core_clk that the walk missed
set missed 0
dict for {iterm pin} $sink_pins {
  if {[dict exists $reached $iterm]} continue
  if {[lindex [edge_arrival $pin core_clk] 1] ne "-"} {
    incr missed
    puts "tree: core_clk reaches [get_full_name $pin] outside the tree cells"
  }
}
puts "tree: $missed core_clk clock pins outside the walk"
puts "tree: tables in $out"
