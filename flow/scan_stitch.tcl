# Scan chain stitching
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl
source $env(FLOW_SCRIPTS)/clock_root.tcl

set block [ord::get_db_block]

# Sort the scan flops by clock domain
foreach clock $chain_clocks { set flops($clock) {} }
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock ni $chain_clocks} { error "scan: [$inst getName] is clocked from '$clock', which has no chain" }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $x $y $inst]
}

# Find this level's chain ports
# They are the scan inputs that nothing reads yet; the others pass to hardened blocks.
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && ![llength [[$bterm getNet] getITerms]]} { lappend ports $index }
}
set ports [lsort -integer $ports]

# Share the chains out
# Every domain but the first gets one chain at the end of the port range; the first domain takes the rest.
set chains([lindex $chain_clocks 0]) [expr {[llength $ports] - [llength $chain_clocks] + 1}]
foreach clock [lrange $chain_clocks 1 end] { set chains($clock) 1 }

# Group the flops by the clock gate that drives them
# Flops behind one gate share its clock edge, so a chain that keeps them together needs few hold buffers on its shift
# paths. A flop that no gate drives forms a group of its own.
proc clock_gate {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} { return [[$driver getInst] getName] }
  return ""
}
proc gate_groups {members} {
  set groups [dict create]
  foreach entry $members {
    set gate [clock_gate [lindex $entry 2]]
    if {$gate eq ""} { set gate "flop:[[lindex $entry 2] getName]" }
    dict lappend groups $gate $entry
  }
  return [lmap {gate entries} $groups {
    set count [llength $entries]
    set x [expr {[::tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / $count}]
    set y [expr {[::tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / $count}]
    list $x $y $entries
  }]
}

# Order each chain by location
# Gate groups are cut into upright strips, west to east. A chain climbs the west half of its strip and comes down the
# east half, so that both of its ends lie near the port edge.
set order {}
foreach clock $chain_clocks {
  set groups [lsort -integer -index 0 [gate_groups $flops($clock)]]
  set count [llength $flops($clock)]
  set per_chain [expr {($count + $chains($clock) - 1) / $chains($clock)}]
  if {$per_chain > $chain_limit} { error "scan: $count $clock flops need chains of $per_chain, over $chain_limit" }
  set members [concat {*}[lmap group $groups { lsort -integer -index 1 [lindex $group 2] }]]
  for {set chain 0} {$chain < $chains($clock)} {incr chain} {
    set strip [lrange $members [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [gate_groups [lrange $strip 0 [expr {$half - 1}]]]]
    set down [lsort -integer -decreasing -index 1 [gate_groups [lrange $strip $half end]]]
    set sequence [concat \
      {*}[lmap group $up { lsort -integer -index 1 [lindex $group 2] }] \
      {*}[lmap group $down { lsort -integer -decreasing -index 1 [lindex $group 2] }]]
    lappend order [lmap entry $sequence { lindex $entry 2 }]
  }
}

# Keep a synchronizer's first stage off the end of a chain
set order [lmap chain $order {
  if {[llength $chain] > 1 && [string match $sync_first_stage [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  set chain
}]

# Net on an output pin, made if the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from its scan_in port to its scan_out port
# The scan flops have only an inverted output, so each chain inverts at every stage.
set report [open $env(FLOW_REPORTS)/scan_chains.txt w]
foreach chain $order index $ports clock [concat {*}[lmap clock $chain_clocks { lrepeat $chains($clock) $clock }]] {
  set from [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $from
    set from [output_net [$inst findITerm QN]]
  }

  # Take the scan output off its stand-in driver
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $from
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set driver [$old getFirstOutput]
    if {[llength [$old getITerms]] <= 1} {
      if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
      odb::dbNet_destroy $old
    }
  }
  puts $report "chain $index $clock [llength $chain] flops, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
}
close $report

# Remove tie cells left with no load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set out [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$out getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= 1 && ![llength [$net getBTerms]]} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}
puts "scan: [llength $order] chains stitched"

write_db $env(FLOW_OUTPUT)
