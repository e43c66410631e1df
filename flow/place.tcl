source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/netlist_queries.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
read_flow_constraints $::env(SDC)
bar_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

# the nets that the respin rewires stay whole and keep their names
keep_respin_nets

# first global placement, by wire length alone, as the map for spares and chains
set density 0.60
global_placement -density $density -skip_io
repair_tie_fanout -separation 0.5

# hop registers
# the slot and notification registers of both lanes stand in a block at the middle of the belt,
# where the injection decision that selects all of them is made, so that each ring input crosses
# half the die to it and each output the other half. Columns 3 um apart on every second row leave
# room for the select logic between them. They stay fixed through timed placement and repair.
set hop_flops [concat [insts_named {cw_lane.slot*}] [insts_named {cw_lane.notify*}] \
  [insts_named {ccw_lane.slot*}] [insts_named {ccw_lane.notify*}]]
if {![llength $hop_flops]} { error "no hop registers found" }
set core [$block getCoreArea]
set hop_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set hop_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set hop_columns 10
set hop_rows [expr {int(ceil([llength $hop_flops] / double($hop_columns)))}]
set index 0
foreach inst $hop_flops {
  set x [expr {$hop_x + ($index / $hop_rows - ($hop_columns - 1) / 2.0) * 3.0}]
  set y [expr {$hop_y + ($index % $hop_rows - ($hop_rows - 1) / 2.0) * 0.54}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}
puts "hop registers: [llength $hop_flops] in $hop_columns columns of $hop_rows at [format {%.1f %.1f} $hop_x $hop_y]"

# spares
# groups of mixed gates and scan flops on a grid of at most 42 um, so that every cell lies within
# 30 um of a group. Their inputs share one tie cell, so that a metal change can free any of them.
set instances [llength [$block getInsts]]
set spare_share 0.025
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set columns [expr {int(ceil($die_width / 42.0))}]
set rows [expr {int(ceil($die_height / 42.0))}]
set targets {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend targets [list [expr {($column + 0.5) * $die_width / $columns}] [expr {($row + 0.5) * $die_height / $rows}]]
  }
}

# one group inside the dispatcher, where the respin's gate on the second pick goes
set dispatcher_cells dispatch.*
set dispatcher [cells_centroid [insts_named $dispatcher_cells]]
lappend targets $dispatcher

# change 1 of the respin
# each lane's clear-owner register stands at the driver of the lane's kept apply net, with a
# spare group of its own, so that the spare AND taps apply and read_shared a few microns from
# their drivers and drives the register over a short wire. Placed by its loads alone, the
# register went 95 um away, and the tap's wire cost the base's paths through apply 91 ps (run 024).
set owner_registers {}
foreach lane {0 1} {
  set apply [$block findNet decode_lane${lane}.apply]
  if {$apply eq "NULL"} { error "no net decode_lane${lane}.apply" }
  set driver ""
  foreach iterm [$apply getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set register [insts_named "decode_lane${lane}.clear_owner_register*"]
  if {$driver eq "" || [llength $register] != 1} { error "lane $lane: no apply driver or no single clear-owner register" }
  set here [inst_location $driver $dbu]
  lappend targets $here
  lassign [free_spot $block $here] x y
  $register setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $register setPlacementStatus PLACED
  lappend owner_registers $register
}
set cfg_flops [domain_flops cfg_clk]
set cfg_centre [cells_centroid $cfg_flops]

set gate_masters {NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 BUFx2 XOR2x1 AND2x2 OR2x2 AO21x1 OA21x2 NAND3x1 NOR3x1}
set per_group [expr {int(ceil($spare_share * $instances / [llength $targets]))}]
set flops_per_group 4
set gates_per_group [expr {max([llength $gate_masters], $per_group - $flops_per_group - 1)}]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set core_clock [[$block findBTerm core_clk] getNet]
set cfg_clock [[$block findBTerm cfg_clk] getNet]
set scan_enable [$block findNet scan_en]

# the two groups nearest the register ring carry cfg_clk flops
set by_distance [lsort -real -index 1 [lmap target $targets { list $target [distance $target $cfg_centre] }]]
set cfg_targets [lmap entry [lrange $by_distance 0 1] { lindex $entry 0 }]

set spare_ties {}
set spare_gates {}
set spare_flops {}
set group 0
foreach target $targets {
  lassign [free_spot $block $target] x y
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_tied]
  [$tie findITerm L] connect $tie_net
  lappend spare_ties $tie
  set members [list $tie]
  for {set index 0} {$index < $gates_per_group} {incr index} {
    set kind [lindex $gate_masters [expr {$index % [llength $gate_masters]}]]
    set gate [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] spare_${group}_gate_$index]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    lappend members $gate
    lappend spare_gates $gate
  }
  set clocks [list $core_clock $core_clock $core_clock $core_clock]
  if {$target in $cfg_targets} { set clocks [list $core_clock $core_clock $cfg_clock $cfg_clock] }
  set index 0
  foreach clock $clocks {
    set flop [odb::dbInst_create $block $flop_master spare_${group}_flop_$index]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $scan_enable
    lappend members $flop
    lappend spare_flops $flop
    incr index
  }
  foreach member $members {
    $member setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $member setPlacementStatus PLACED
  }
  incr group
}
detailed_placement
foreach inst [concat $spare_ties $spare_gates $spare_flops $hop_flops $owner_registers] { $inst setPlacementStatus FIRM }
# the flops stay free of dont_touch, which would stop the clock tree builder
foreach inst [concat $spare_ties $spare_gates] { set_dont_touch [get_cells [$inst getName]] }
puts "spares: $group groups, [llength $spare_gates] gates, [llength $spare_flops] flops, $group ties"

# scan chains
# stitched by place: chains 0 to 14 take the core_clk flops in fifteen strips, each run up one
# half of its strip and down the other so that it starts and ends at the south pins. Chain 15
# takes the cfg_clk flops. A synchronizer's first stage is always followed by its second stage.
set core_flops [domain_flops core_clk]
set cfg_flops [domain_flops cfg_clk]
set followers [synchronizer_pairs [concat $core_flops $cfg_flops]]
set seconds [lmap inst [dict values $followers] { $inst getName }]
puts "synchronizers: [dict size $followers] first stages kept ahead of their second stage"
set core_leads [lmap inst $core_flops { if {[$inst getName] in $seconds} continue; set inst }]
set strips [strip_chains $core_leads 15 $dbu]
set strip_order [lsort -real -index 1 [lmap strip $strips { list $strip [lindex [inst_location [lindex $strip 0] $dbu] 0] }]]
set pin_order [lsort -real -index 1 [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { list $chain [lindex [port_location scan_in\[$chain\] $dbu] 0] }]]
foreach pair $strip_order pin $pin_order {
  set chain [lindex $pin 0]
  stitch_chain $block $chain [keep_pairs_together [lindex $pair 0] $followers]
}
set start [port_location scan_in\[15\] $dbu]
stitch_chain $block 15 [keep_pairs_together [nearest_order $cfg_flops $start $dbu] $followers]

# timing-driven placement and repair
# the placer's room for routes left the ring belt at half the density around it and drove the
# ring logic out of it, while the global router routes the belt packed like the rest without
# overflow, so no cell is swollen for routes
buffer_ports -inputs -outputs
global_placement -timing_driven -incremental -density $density -routability_max_inflation_ratio 1
estimate_parasitics -placement
repair_design
repair_timing -setup
foreach inst [concat $hop_flops $owner_registers] { $inst setPlacementStatus PLACED }
detailed_placement
connect_supplies
estimate_parasitics -placement

# reports
# the functional mode holds the scan enable low, as sign-off does
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $out_dir/setup_paths.txt
path_families $out_dir/setup_families.txt
report_checks -path_delay min -scene fast -group_path_count 10 -digits 1 > $out_dir/hold_paths.txt
set loop_flops [pick_loop_flops [get_cells $dispatcher_cells]]
report_checks -path_delay max -from $loop_flops -to $loop_flops -group_path_count 5 -fields {fanout capacitance} -digits 1 > $out_dir/pick_loop.txt
set summary [open $out_dir/place.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "pick_loop_slack_ps [format %.1f [pick_loop_slack $loop_flops]]"
set loop_names [lsort -unique [lmap cell $loop_flops { regsub {(\[[0-9]+\])?\$.*$} [get_full_name $cell] {} }]]
puts $summary "pick_loop_registers [llength $loop_flops] flops: [join $loop_names { }]"
puts $summary "instances [llength [$block getInsts]]"
puts $summary "spare_cells [expr {[llength $spare_ties] + [llength $spare_gates] + [llength $spare_flops]}]"
puts $summary "spare_distance_um [format %.1f [farthest_from_spares $block $dbu]]"
puts $summary "cell_area_um2 [format %.1f [cell_area $block $dbu]]"
close $summary

write_db $out_dir/srs_stop.odb
write_def $out_dir/srs_stop.def
write_verilog $out_dir/srs_stop.v
