set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/netlist_queries.tcl
set failures 0

proc report {name ok figure} {
  puts [format "check %-16s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $figure]
  if {!$ok} { incr ::failures }
}

proc finish {} {
  set layout [expr {[info exists ::env(DEF)] ? $::env(DEF) : "no DEF given"}]
  if {$::failures} {
    puts "CHECK FAIL: $::failures of the checks above failed ($layout)"
    exit 1
  }
  puts "CHECK PASS ($layout)"
  exit 0
}

# each check runs on its own, so that one that cannot run is a failure and the others still report
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    report $name 0 "could not run: [lindex [split $message \n] 0]"
  }
}

# inputs
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
  report input 0 "no readable DEF (DEF=[expr {[info exists ::env(DEF)] ? $::env(DEF) : ""}])"
  finish
}
set platform $::env(FLOW_HOME)/platforms/asap7
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $platform/lef/fakeram7_256x256.lef
  read_def $::env(DEF)
} message]} {
  report input 0 "LEF or DEF not read ($::env(DEF)): [lindex [split $message \n] 0]"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0 || [llength [$block getNets]] == 0} {
  report input 0 "no design read from $::env(DEF)"
  finish
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]

proc um {value} { expr {$value / double($::dbu)} }

proc overlaps {box x0 y0 x1 y1} {
  expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}
}

proc sample {items} {
  expr {[llength $items] ? " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}])" : ""}
}

# fill and decap cells are no part of the netlist, so they count in no share
set instances {}
set spacers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr spacers; continue }
  lappend instances $inst
}
report input 1 "$::env(DEF): [llength $instances] instances, $spacers fill and decap cells, [llength [$block getNets]] nets"

# Vt mix
run_check slvt {
  set slvt 0
  set taps 0
  foreach inst $instances {
    set master [$inst getMaster]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[$master getType] eq "CORE_WELLTAP"} { incr taps }
  }
  set share [expr {100.0 * $slvt / [llength $instances]}]
  set without_taps [expr {100.0 * $slvt / ([llength $instances] - $taps)}]
  # judged on the share without taps, the larger of the two
  report slvt [expr {$without_taps <= 28.0}] \
    [format "%d of %d instances SLVT, %.1f%%, or %.1f%% without the %d taps (limit 28%%)" $slvt [llength $instances] $share $without_taps $taps]
}

# spares
run_check spares {
  set groups [dict create]
  set cells {}
  foreach inst $instances {
    set master [$inst getMaster]
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    } elseif {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      lappend cells $inst
    }
  }
  set spare_count 0
  set centres {}
  dict for {group members} $groups {
    incr spare_count [llength $members]
    lappend centres [cells_centroid $members]
  }
  set farthest 0.0
  set worst ""
  foreach inst $cells {
    set here [inst_location $inst $dbu]
    set nearest 1e30
    foreach centre $centres { set nearest [expr {min($nearest, [distance $here $centre])}] }
    if {$nearest > $farthest} {
      set farthest $nearest
      set worst [$inst getName]
    }
  }
  if {![llength $centres]} { set farthest Inf }
  set share [expr {100.0 * $spare_count / [llength $instances]}]
  report spares [expr {$share >= 1.5 && $farthest <= 30.0}] \
    [format "%d spare cells in %d groups, %.2f%% of instances (at least 1.5%%); farthest cell %.1f um from a group (at most 30 um, %s)" \
      $spare_count [dict size $groups] $share $farthest $worst]
}

# utilization
run_check utilization {
  set used 0.0
  set taps 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} { set taps [expr {$taps + $area}] }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  set without_taps [expr {100.0 * ($used - $taps) / $core_area}]
  # the floorplan starts at 62% without taps, and 80% is the ceiling that the floorplan check sets after placement
  report utilization [expr {$utilization < 80.0}] \
    [format "%.1f%% of the %.0f um2 core with cells, taps and macros, %.1f%% without taps (62%% at the floorplan, below 80%%)" \
      $utilization $core_area $without_taps]
}

# keep-out of 50 x 40 um on the south edge, its west side at a third of the die width, widened to the
# blockages that cover it because the flow snaps them outwards to the sites
set keepout_x0 [expr {$die_width / 3.0}]
set keepout_x1 [expr {$keepout_x0 + 50.0}]
set keepout_y1 40.0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  if {$x0 <= $keepout_x0 && $x0 > $keepout_x0 - 0.1 && $x1 >= $keepout_x1 && $x1 < $keepout_x1 + 0.1} {
    set keepout_x0 [expr {min($keepout_x0, $x0)}]
    set keepout_x1 [expr {max($keepout_x1, $x1)}]
  }
}
set keepout_box [format "x %.2f-%.2f, y 0-%.0f um" $keepout_x0 $keepout_x1 $keepout_y1]

run_check keepout_cells {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[overlaps [$inst getBBox] $keepout_x0 0 $keepout_x1 $keepout_y1]} { lappend intruders [$inst getName] }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout_x0 0 $keepout_x1 $keepout_y1]} { lappend intruders "row [$row getName]" }
  }
  report keepout_cells [expr {![llength $intruders]}] "[llength $intruders] cells or rows inside $keepout_box[sample $intruders]"
}

run_check keepout_grid {
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          set layer [$via getBottomLayer]
        } else {
          set layer [$wire getTechLayer]
        }
        if {[$layer getRoutingLevel] > 5} continue
        if {[overlaps $wire $keepout_x0 0 $keepout_x1 $keepout_y1]} { lappend shapes "[$net getName] [$layer getName]" }
      }
    }
  }
  report keepout_grid [expr {![llength $shapes]}] "[llength $shapes] special-net shapes on M1-M5 inside[sample $shapes]"
}

# signal and clock wires: every path segment, via and patch of every net, as the DEF gives them
set keepout_dbu [lmap value [list $keepout_x0 0 $keepout_x1 $keepout_y1] { expr {round($value * $dbu)} }]

proc inside_keepout {x0 y0 x1 y1 margin} {
  lassign $::keepout_dbu kx0 ky0 kx1 ky1
  expr {min($x0, $x1) - $margin < $kx1 && max($x0, $x1) + $margin > $kx0 &&
        min($y0, $y1) - $margin < $ky1 && max($y0, $y1) + $margin > $ky0}
}

# pin access on M1 stays inside the bounding box of a pin that the net connects
proc on_pin {net points margin} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inside 1
    foreach {x y} $points {
      if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin || $y < [$box yMin] - $margin || $y > [$box yMax] + $margin} {
        set inside 0
      }
    }
    if {$inside} { return 1 }
  }
  return 0
}

set segments 0
set vias 0
set unrouted {}
set unparsed {}
set wire_keepout {}
set wire_m1 {}
set wire_high {}
proc note_shape {net layer bottom top points} {
  set name [$net getName]
  if {[llength $points] < 2} {
    lappend ::unparsed "$name shape without a point"
    return
  }
  set margin [expr {[$layer getWidth] / 2}]
  if {$bottom <= 5 && [inside_keepout {*}[lrange $points 0 1] {*}[lrange $points end-1 end] $margin]} {
    lappend ::wire_keepout "$name [$layer getName] at [format %.2f,%.2f [um [lindex $points 0]] [um [lindex $points 1]]]"
  }
  if {$top >= 8} { lappend ::wire_high "$name [$layer getName]" }
  if {$bottom == 1 && ![on_pin $net $points $margin]} {
    lappend ::wire_m1 "$name at [format %.2f,%.2f [um [lindex $points 0]] [um [lindex $points 1]]]"
  }
}
run_check routing {
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
      continue
    }
    $decoder begin $wire
    set layer ""
    set point {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH} {
        set layer [$decoder getLayer]
        set point {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set next [lrange [$decoder getPoint] 0 1]
        if {[llength $point]} {
          incr segments
          set level [$layer getRoutingLevel]
          note_shape $net $layer $level $level [concat $point $next]
        }
        set point $next
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        incr vias
        note_shape $net $bottom [$bottom getRoutingLevel] [[$via getTopLayer] getRoutingLevel] $point
        set layer [$via getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        # patches are a few tens of nanometres, so they are judged at their anchor point
        set level [$layer getRoutingLevel]
        note_shape $net $layer $level $level $point
      } elseif {$op in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
        continue
      } else {
        # junctions, shorts and virtual wires come from the router's own encoding, never from a DEF
        lappend unparsed "[$net getName] opcode $op"
      }
    }
  }
  set read "$segments segments and $vias vias read"
  set cannot [expr {[llength $unparsed] ? ", [llength $unparsed] shapes not understood[sample $unparsed]" : ""}]
  report routed [expr {![llength $unrouted]}] "[llength $unrouted] nets of two or more pins without a wire[sample $unrouted]; $read"
  report keepout_wires [expr {![llength $wire_keepout] && ![llength $unparsed]}] \
    "[llength $wire_keepout] signal or clock shapes below M6 inside $keepout_box[sample $wire_keepout]$cannot"
  report routing_layers [expr {![llength $wire_m1] && ![llength $wire_high] && ![llength $unparsed]}] \
    "[llength $wire_m1] M1 shapes off the pins[sample $wire_m1], [llength $wire_high] on M8 or M9[sample $wire_high]$cannot"
}

# pins by side
proc side {bterm} {
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  if {$x < 1.0} { return west }
  if {$x > $::die_width - 1.0} { return east }
  if {$y < 1.0} { return south }
  if {$y > $::die_height - 1.0} { return north }
  return inside
}
run_check pin_sides {
  set sides {
    west {ring_cw_slot_in* ring_cw_notify_in* ring_ccw_slot_out* ring_ccw_notify_out*}
    east {ring_ccw_slot_in* ring_ccw_notify_in* ring_cw_slot_out* ring_cw_notify_out*}
    north {cluster_*}
    south {reg_ring_* core_clk cfg_clk core_rst_n cfg_rst_n stop_id* scan_*}
  }
  set counts [dict create west 0 east 0 north 0 south 0]
  set misplaced {}
  set no_side {}
  set at_keepout {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {edge patterns} $sides {
      foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $edge } }
    }
    if {$wanted eq ""} { lappend no_side $name; continue }
    set edge [side $bterm]
    if {$edge ne $wanted} { lappend misplaced "$name $edge" } else { dict incr counts $edge }
    if {[overlaps [$bterm getBBox] [expr {$keepout_x0 - 1}] 0 [expr {$keepout_x1 + 1}] $keepout_y1]} { lappend at_keepout $name }
  }
  report pin_sides [expr {![llength $misplaced] && ![llength $no_side] && ![llength $at_keepout]}] \
    "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north], south [dict get $counts south]; off their side [llength $misplaced][sample $misplaced], no side [llength $no_side][sample $no_side], at the keep-out [llength $at_keepout]"
}

# pins at the positions of a reference layout (the speed grade takes revision A's), shape for shape
if {[info exists ::env(PIN_REFERENCE)] && $::env(PIN_REFERENCE) ne ""} {
  run_check pin_positions {
    set text [read [open $::env(PIN_REFERENCE)]]
    if {![regexp {\nPINS ([0-9]+) ;(.*?)\nEND PINS} $text -> count section]} { error "no PINS section in $::env(PIN_REFERENCE)" }
    set pattern {\n +- (\S+) \+ NET [^\n]*\n +\+ PORT\n +\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n +\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
    set entries [regexp -all -inline $pattern $section]
    if {[llength $entries] / 9 != $count} { error "read [expr {[llength $entries] / 9}] of $count pins in $::env(PIN_REFERENCE)" }
    set moved {}
    set missing {}
    foreach {entry name layer x0 y0 x1 y1 x y} $entries {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { lappend missing $name; continue }
      set boxes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {$boxes ne [list [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]]} {
        lappend moved $name
      }
    }
    report pin_positions [expr {![llength $moved] && ![llength $missing]}] \
      "[expr {$count - [llength $moved] - [llength $missing]}] of $count pins as in $::env(PIN_REFERENCE); moved [llength $moved][sample $moved], missing [llength $missing][sample $missing]"
  }
}

# macros: filter banks in column pairs facing a channel, reorder buffers in rows either side of the belt
run_check macros {
  set banks {}
  set reorders {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram7_256x256 { lappend banks $inst }
      fakeregfile_64x64 { lappend reorders $inst }
    }
  }
  set faults {}
  foreach inst [concat $banks $reorders] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "[$inst getName] [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] outside the core"
    }
    if {[overlaps $box $keepout_x0 0 $keepout_x1 $keepout_y1]} { lappend faults "[$inst getName] in the keep-out" }
  }
  set columns [lsort -unique -real [lmap inst $banks { um [[$inst getBBox] xMin] }]]
  if {[llength $banks] != 8 || [llength $columns] != 4} { lappend faults "[llength $banks] banks in [llength $columns] columns" }
  foreach inst $banks {
    set column [lsearch -exact -real $columns [um [[$inst getBBox] xMin]]]
    set wanted [expr {$column % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} { lappend faults "[$inst getName] [$inst getOrient], not $wanted" }
  }
  set channels {}
  if {[llength $columns] == 4} {
    foreach {left right} {0 1 2 3} {
      set channel [expr {[lindex $columns $right] - [lindex $columns $left] - 33.25}]
      lappend channels [format %.1f $channel]
      if {$channel < 15.0 || $channel > 25.0} { lappend faults [format "channel of %.1f um" $channel] }
    }
  }
  set centre_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
  set north 0
  set south 0
  foreach inst $reorders {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { lappend faults "[$inst getName] [$inst getOrient], not R0" }
    if {[um [$box yMin]] > $centre_y} { incr north } elseif {[um [$box yMax]] < $centre_y} { incr south }
  }
  if {$north != 8 || $south != 8} { lappend faults "reorder rows hold $north north and $south south of the belt" }
  set all [concat $banks $reorders]
  foreach first $all {
    set a [$first getBBox]
    foreach second [lrange $all [expr {[lsearch -exact $all $first] + 1}] end] {
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  report macros [expr {![llength $faults]}] \
    "[llength $banks] filter banks (west MY, east R0, channels [expr {[llength $channels] ? "[join $channels { and }] um" : "not measured"}]), [llength $reorders] reorder buffers R0 ($north north, $south south); faults [llength $faults][sample $faults]"
}

# scan chains from scan_in through SI and QN to scan_out, with repeaters between
proc is_repeater {inst} { regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] }
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { set found [concat $found [scan_loads $out]] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  return $found
}
run_check scan_chains {
  set flops [lmap inst $instances { if {![is_flop $inst]} continue; set inst }]
  set firsts [dict keys [synchronizer_pairs $flops]]
  set seen [dict create]
  set faults {}
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set wanted_clock [expr {$chain == 15 ? "cfg_clk" : "core_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { lappend faults "no port scan_in\[$chain\]"; lappend lengths 0; continue }
    set net [$bterm getNet]
    set length 0
    set last ""
    set end ""
    set wrong_clock 0
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend faults "chain $chain has [llength $loads] scan loads after [expr {$last eq "" ? "its input" : $last}]"
        break
      }
      lassign [lindex $loads 0] kind target
      if {$kind eq "port"} { set end $target; break }
      set name [$target getName]
      if {[dict exists $seen $name]} { lappend faults "chain $chain meets $name again"; break }
      dict set seen $name $chain
      set clock [clock_root [[$target findITerm CLK] getNet]]
      if {$clock ne $wanted_clock} {
        incr wrong_clock
        if {$wrong_clock == 1} { lappend faults "chain $chain holds $name on [expr {$clock eq "" ? "no clock" : $clock}]" }
      }
      incr length
      set last $name
      set net [[$target findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at [expr {$end eq "" ? "nothing" : $end}]" }
    if {$last in $firsts} { lappend faults "chain $chain ends on the synchronizer first stage $last" }
    if {$wrong_clock > 1} { lappend faults "chain $chain has $wrong_clock flops off $wanted_clock" }
    lappend lengths $length
  }
  set left [lmap inst $flops { if {[dict exists $seen [$inst getName]]} continue; $inst getName }]
  set spare_flops [lmap inst $flops { if {![string match spare_*_flop_* [$inst getName]]} continue; $inst getName }]
  set spares_out [lmap name $spare_flops { if {[dict exists $seen $name]} continue; set name }]
  set core_lengths [lsort -integer [lrange $lengths 0 14]]
  report scan_chains [expr {![llength $faults] && ![llength $left]}] \
    "16 chains, 0-14 on core_clk with [lindex $core_lengths 0] to [lindex $core_lengths end] flops, 15 on cfg_clk with [lindex $lengths 15]; [dict size $seen] of [llength $flops] flops chained, [expr {[llength $spare_flops] - [llength $spares_out]}] of [llength $spare_flops] spare flops; [llength $firsts] synchronizer first stages; faults [llength $faults][sample $faults], flops in no chain [llength $left][sample $left]"
  puts "scan chain lengths: $lengths"
}

finish
