# Scan flop swap
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Buffer scan_en and make the roots of its two trees
# Scan flops and clock gates take scan_en through separate trees, so that the gates' test enables can be timed and buffered on their own.
set port_net [[$block findBTerm scan_en] getNet]
set scan_en [odb::dbNet_create $block scan_enable]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $scan_en
}
set port [odb::dbInst_create $block [$db findMaster $gate_enable_buffer] scan_enable_port]
[$port findITerm A] connect $port_net
[$port findITerm Y] connect $scan_en
foreach tree {flops gates} {
  set net [odb::dbNet_create $block scan_enable_$tree]
  set buffer [odb::dbInst_create $block [$db findMaster $gate_enable_buffer] scan_enable_${tree}_root]
  [$buffer findITerm A] connect $scan_en
  [$buffer findITerm Y] connect $net
  set enable($tree) $net
}

# Swap each flop for its scan twin
# The twins have the same drive, edge and threshold, and only an inverted output, as the plain flops have.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive suffix]} continue
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable(flops)
  incr swapped
}

# Open every clock gate in shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  $pin disconnect
  $pin connect $enable(gates)
  incr gates
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    puts "scan: [$master getName] [$inst getName] has no scan twin"
    incr plain
  }
}
puts "scan: $swapped flops swapped, $gates clock gates on scan_en, $plain flops without a twin"
if {$plain} { error "scan: flops without a scan twin" }

write_db $env(FLOW_OUTPUT)
