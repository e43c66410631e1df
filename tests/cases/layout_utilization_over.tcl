# a layout with four more filter banks, which take the core past 80%
source [file dirname [info script]]/layout_case.tcl

set master [$db findMaster fakeram7_256x256]
foreach index {0 1 2 3} {
  set inst [odb::dbInst_create $block $master extra_bank_$index]
  $inst setLocation [dbu [expr {40.0 + 40.0 * $index}]] [dbu 60.0]
  $inst setPlacementStatus PLACED
}
puts "added four filter banks"
write_def $::env(BAD_DEF)
