source [file dirname [info script]]/libraries.tcl
set out_dir $::env(OUT_DIR)

read_physical_libraries $platform
read_verilog $::env(NETLIST)
link_design srs_stop
read_flow_constraints $::env(SDC)
bar_cells

# outline
# fixed for the frozen RTL: synthesized cells and macros at 62% of the core, 1.6 times as wide as
# high, sides on a 2.16 um step (section "Floorplan" of the specification derives it)
set core_width 295.92
set core_height 183.60
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

proc snap {value grid} { expr {$grid * round($value / $grid)} }

# filter banks
# two groups of four at the west and east edges. In each group the left column is mirrored, so
# both columns face their pins into a shared channel, where the compare and update logic sits.
set bank_macros [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram7_256x256" *] { get_full_name $cell }]]
set bank_width 33.25
set bank_height 84.0
set channel 20.0
set west_left $core_x0
set east_left [snap [expr {$core_x1 - 2 * $bank_width - $channel}] 0.054]
set bank_places {}
foreach group_left [list $west_left $east_left] {
  set right [snap [expr {$group_left + $bank_width + $channel}] 0.054]
  foreach y [list [expr {$core_y1 - $bank_height}] $core_y0] {
    lappend bank_places [list $group_left $y MY] [list $right $y R0]
  }
}
foreach name $bank_macros place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# reorder buffers
# one row of eight north and one south of the ring belt, which runs at mid-height through the gap
# between the bank macros. Each macro has its own pin channel on its west side.
set reorder_macros [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeregfile_64x64" *] { get_full_name $cell }]]
set reorder_width 8.36
set reorder_height 28.0
set halo 2.16
set centre_x0 [expr {$west_left + 2 * $bank_width + $channel + $halo}]
set centre_x1 [expr {$east_left - $halo}]
set pitch [expr {($centre_x1 - $centre_x0) / 8.0}]
set belt_y [expr {($core_y0 + $core_y1) / 2.0}]
set belt_half 18.0
set row_step 2.16
set rows [list [snap [expr {$belt_y + $belt_half}] $row_step] [snap [expr {$belt_y - $belt_half - $reorder_height}] $row_step]]
set index 0
foreach name $reorder_macros {
  set row [lindex $rows [expr {$index / 8}]]
  set column [expr {$index % 8}]
  set x [snap [expr {$centre_x0 + ($column + 1) * $pitch - $reorder_width}] 0.054]
  place_macro -macro_name $name -location [list $x $row] -orientation R0 -exact
  incr index
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# keep-out for the process and thermal monitor
# no rows, cells, M1 to M5 shapes or grid inside, while M6 and M7 may cross it
# its west side a third of the die width from the west edge, on the 0.054 um placement grid
set keepout_x0 100.062
set keepout_x1 150.120
set keepout_y0 0.0
set keepout_y1 40.0
create_blockage -region [list $keepout_x0 $core_y0 $keepout_x1 $keepout_y1]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [expr {[$box yMin] / double($dbu)}]
  if {$row_y0 >= $keepout_y1} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set name [$row getName]
  set orientation [$row getOrient]
  set sites [$row getSiteCount]
  set cut_x0 [expr {round($keepout_x0 * $dbu)}]
  set cut_x1 [expr {round($keepout_x1 * $dbu)}]
  set left_sites [expr {($cut_x0 - [lindex $origin 0]) / $site_width}]
  set right_x [expr {[lindex $origin 0] + $site_width * (($cut_x1 - [lindex $origin 0] + $site_width - 1) / $site_width)}]
  set right_sites [expr {$sites - ($right_x - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site [lindex $origin 0] [lindex $origin 1] $orientation HORIZONTAL $left_sites $site_width
  odb::dbRow_create $block ${name}_east $site $right_x [lindex $origin 1] $orientation HORIZONTAL $right_sites $site_width
}

# taps, and rows cut around the macros as their halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# pins of another layout of the same ports, copied shape for shape from the PINS section of its DEF
proc copy_pins {block def_file} {
  set text [read [open $def_file]]
  if {![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
    error "$def_file is not in this database's units"
  }
  if {![regexp {\nPINS ([0-9]+) ;(.*?)\nEND PINS} $text -> count section]} { error "no PINS section in $def_file" }
  set pattern {\n +- (\S+) \+ NET [^\n]*\n +\+ PORT\n +\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n +\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set tech [ord::get_db_tech]
  set copied 0
  foreach {entry name layer x0 y0 x1 y1 x y} [regexp -all -inline $pattern $section] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin $name of $def_file is not a port here" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  if {$copied != $count || $copied != [llength [$block getBTerms]]} {
    error "copied $copied pins of $count in $def_file for [llength [$block getBTerms]] ports"
  }
  puts "pins: $copied copied from $def_file"
}

# pins
# clockwise ring in on the west and out on the east, counter-clockwise the reverse, both at the belt.
# Cluster ports go on the north over the centre, and register ring, clocks, resets, strap and scan on the
# south, east of the keep-out.
set belt_low [expr {$belt_y - 20.0}]
set belt_high [expr {$belt_y + 20.0}]
set_io_pin_constraint -region left:$belt_low-$belt_high \
  -pin_names [get_ports {ring_cw_slot_in* ring_cw_notify_in* ring_ccw_slot_out* ring_ccw_notify_out*}]
set_io_pin_constraint -region right:$belt_low-$belt_high \
  -pin_names [get_ports {ring_ccw_slot_in* ring_ccw_notify_in* ring_cw_slot_out* ring_cw_notify_out*}]
set_io_pin_constraint -region top:$centre_x0-$centre_x1 -pin_names [get_ports cluster_*]
set south_x0 [expr {$keepout_x1 + 4.0}]
set_io_pin_constraint -region bottom:$south_x0-$centre_x1 \
  -pin_names [get_ports {reg_ring_* core_clk cfg_clk core_rst_n cfg_rst_n stop_id* scan_*}]
if {$::env(PIN_REFERENCE) eq ""} {
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 5
} else {
  copy_pins $block $::env(PIN_REFERENCE)
}

set summary [open $out_dir/floorplan.txt w]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $summary [format "keepout_um %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
close $summary

write_db $out_dir/srs_stop.odb
write_def $out_dir/srs_stop.def
