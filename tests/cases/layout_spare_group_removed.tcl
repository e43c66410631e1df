# a layout without the spare group nearest the middle of the core, the one in the dispatcher
source [file dirname [info script]]/layout_case.tcl

set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
}
set nearest ""
set best 1e30
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set gap [expr {hypot($sum_x / [llength $members] - [lindex $middle 0], $sum_y / [llength $members] - [lindex $middle 1])}]
  if {$gap < $best} {
    set best $gap
    set nearest $group
  }
}
if {$nearest eq ""} { error "no spare group found" }
foreach inst [dict get $groups $nearest] { odb::dbInst_destroy $inst }
puts "removed spare group $nearest, [format %.1f $best] um from the middle of the core"
write_def $::env(BAD_DEF)
