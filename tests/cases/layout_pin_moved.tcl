# a layout with one clockwise ring input moved from the west edge to the north edge
source [file dirname [info script]]/layout_case.tcl

set bterm [$block findBTerm {ring_cw_slot_in[0]}]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
set x [expr {[dbu 150.0]}]
set die [$block getDieArea]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
$pin setPlacementStatus PLACED
puts "moved [$bterm getName] to the north edge"
write_def $::env(BAD_DEF)
