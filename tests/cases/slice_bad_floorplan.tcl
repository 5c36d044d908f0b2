# Deliberately bad slice floorplan

# Turn a staging macro so that its pins face away from the logic
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus LOCKED
    break
  }
}

# Move a port's pin to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm wr_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 38}] [expr {$x + 18}] [$die yMax]

# Break a scan chain
set flop [lindex [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }] 100]
[$flop findITerm SI] disconnect
