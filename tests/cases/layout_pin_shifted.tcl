# a layout with one clockwise ring input moved 2.16 um along the west edge, still on its side
source [file dirname [info script]]/layout_case.tcl

set bterm [$block findBTerm {ring_cw_slot_in[0]}]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [expr {[$box yMin] + [dbu 2.16]}] [$box xMax] [expr {[$box yMax] + [dbu 2.16]}]]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer {*}$shape
$pin setPlacementStatus PLACED
puts "moved [$bterm getName] 2.16 um north along the west edge"
write_def $::env(BAD_DEF)
