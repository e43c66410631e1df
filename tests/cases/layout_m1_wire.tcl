# a layout with an M1 wire of a signal net 10 um away from its pins
source [file dirname [info script]]/layout_case.tcl

set net [some_signal_net]
set box [[lindex [$net getITerms] 0] getBBox]
set x [expr {[$box xMax] / double($dbu) + 10.0}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
add_path $net M1 [list $x $y [expr {$x + 2.0}] $y]
write_def $::env(BAD_DEF)
