# a layout with one west filter bank unmirrored
source [file dirname [info script]]/layout_case.tcl

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$inst getOrient] eq "MY"} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
    puts "[$inst getName] set to R0"
    break
  }
}
write_def $::env(BAD_DEF)
