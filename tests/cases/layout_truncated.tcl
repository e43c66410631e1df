# a DEF cut off at 60% of its lines, as a write that stopped early leaves it
set input [open $::env(DEF)]
set lines [split [read $input] \n]
close $input
set output [open $::env(BAD_DEF) w]
puts -nonewline $output [join [lrange $lines 0 [expr {int(0.6 * [llength $lines])}]] \n]
close $output
puts "kept [expr {int(0.6 * [llength $lines])}] of [llength $lines] lines"
