# reads the layout that a bad case starts from, and the edits that the cases share
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(DEF)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} { expr {round($microns * $::dbu)} }

# a signal net between two or more cells, other than the scan and clock nets
proc some_signal_net {} {
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]]} continue
    if {[string match *scan* [$net getName]]} continue
    return $net
  }
  error "no signal net found"
}

# a routed path on one layer through points given in microns, added to the net's wire
proc add_path {net layer points} {
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [$::tech findLayer $layer] ROUTED
  foreach {x y} $points { $encoder addPoint [dbu $x] [dbu $y] }
  $encoder end
  puts "added a $layer path to [$net getName] through $points"
}
