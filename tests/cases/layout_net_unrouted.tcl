# a routed layout with the wire of one signal net removed
source [file dirname [info script]]/layout_case.tcl

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  puts "removed the wire of [$net getName]"
  write_def $::env(BAD_DEF)
  exit 0
}
error "no routed signal net in $::env(DEF)"
