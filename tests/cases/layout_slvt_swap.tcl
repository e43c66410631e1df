# a layout with RVT and LVT cells swapped to SLVT until 35% of the instances are SLVT
source [file dirname [info script]]/layout_case.tcl

set cells [lmap inst [$block getInsts] { if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue; set inst }]
set wanted [expr {int(0.35 * [llength $cells])}]
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
foreach inst $cells {
  if {$slvt >= $wanted} break
  if {![regexp {^(.*_ASAP7_75t_)[RL]$} [[$inst getMaster] getName] -> stem]} continue
  set master [$db findMaster ${stem}SL]
  if {$master eq "NULL" || [[$inst getMaster] getType] ne [$master getType]} continue
  $inst swapMaster $master
  incr slvt
}
puts "$slvt of [llength $cells] instances are SLVT"
write_def $::env(BAD_DEF)
