# a layout with one scan flop moved into the keep-out
source [file dirname [info script]]/layout_case.tcl

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst setLocation [dbu [expr {$die_width / 3.0 + 25.0}]] [dbu 20.0]
  puts "moved [$inst getName] into the keep-out"
  break
}
write_def $::env(BAD_DEF)
