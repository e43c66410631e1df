# a layout with a signal wire on M8
source [file dirname [info script]]/layout_case.tcl

add_path [some_signal_net] M8 {200.0 100.0 220.0 100.0}
write_def $::env(BAD_DEF)
