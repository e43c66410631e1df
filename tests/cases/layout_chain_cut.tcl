# a layout with the scan input of one chained flop left open
source [file dirname [info script]]/layout_case.tcl

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL"} continue
  puts "opened SI of [$inst getName] from [[$si getNet] getName]"
  $si disconnect
  break
}
write_def $::env(BAD_DEF)
