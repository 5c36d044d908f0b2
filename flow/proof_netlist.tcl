# Netlist for the equivalence proof
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl

# Take off the scan outputs, which the RTL ties low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $env(FLOW_NETLIST_OUT)
