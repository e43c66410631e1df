# a layout with an M3 wire of a signal net across the keep-out
source [file dirname [info script]]/layout_case.tcl

add_path [some_signal_net] M3 {110.0 20.0 140.0 20.0}
write_def $::env(BAD_DEF)
