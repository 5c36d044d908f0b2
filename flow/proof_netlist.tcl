# Netlist for the equivalence proof
source $env(FLOW_SETTINGS)
source $env(FLOW_SCRIPTS)/load.tcl

# Take off the scan outputs, which the RTL ties low
# Their nets keep the do-not-touch of the layout's port buffers, which must be lifted first.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $env(FLOW_NETLIST_OUT)
