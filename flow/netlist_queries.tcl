proc insts_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc inst_location {inst dbu} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_location {name dbu} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc cells_centroid {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {![llength $insts]} {
    set die [[ord::get_db_block] getDieArea]
    return [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / 2.0 / $dbu}]]
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [inst_location $inst $dbu] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# the driver of a net, as {pin ITERM} or {port NAME}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  return {}
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return $driver }
    if {$kind eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc domain_flops {clock} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [clock_root $net] eq $clock} { lappend found $inst }
  }
  return $found
}

# first stages of the two-flop synchronizers (srs_sync2: stage1, then stage2), mapped to their second stage
proc synchronizer_pairs {flops} {
  set seconds [dict create]
  foreach inst $flops {
    if {[regexp {^(.*)\.stage2(\$\S*)?$} [$inst getName] -> prefix]} { dict set seconds $prefix $inst }
  }
  set followers [dict create]
  foreach inst $flops {
    if {[regexp {^(.*)\.stage1(\$\S*)?$} [$inst getName] -> prefix] && [dict exists $seconds $prefix]} {
      dict set followers [$inst getName] [dict get $seconds $prefix]
    }
  }
  return $followers
}

# the flops in strips of equal count from west to east, each strip run north in its west half and
# south in its east half
proc strip_chains {flops count dbu} {
  set placed [lsort -real -index 1 [lmap inst $flops { list $inst {*}[inst_location $inst $dbu] }]]
  set total [llength $placed]
  set strips {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $placed $first $last]
    set middle [expr {[llength $members] / 2}]
    set up [lsort -real -index 2 [lrange $members 0 [expr {$middle - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $members $middle end]]
    lappend strips [lmap entry [concat $up $down] { lindex $entry 0 }]
  }
  return $strips
}

proc nearest_order {flops start dbu} {
  set left [lmap inst $flops { list $inst {*}[inst_location $inst $dbu] }]
  set order {}
  set here $start
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach entry $left {
      set gap [distance $here [lrange $entry 1 2]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set entry [lindex $left $best]
    lappend order [lindex $entry 0]
    set here [lrange $entry 1 2]
    set left [lreplace $left $best $best]
  }
  return $order
}

# second stages leave their own place and follow their first stage
proc keep_pairs_together {order followers} {
  set second [dict create]
  dict for {first next} $followers { dict set second [$next getName] 1 }
  set result {}
  foreach inst $order {
    if {[dict exists $second [$inst getName]]} continue
    lappend result $inst
    set name [$inst getName]
    while {[dict exists $followers $name]} {
      set inst [dict get $followers $name]
      lappend result $inst
      set name [$inst getName]
    }
  }
  return $result
}

# remove a net that nothing reads, with the cells that only it needed
proc remove_dangling {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_dangling $input }
}

proc output_net {inst block} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc stitch_chain {block chain order} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst $block]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dangling $old
  puts "scan chain $chain: [llength $order] flops"
}

# dispatcher flops that feed themselves in one cycle
proc pick_loop_flops {cells} {
  set loop {}
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/D]
    if {$pin eq "" || ![string match SDF* [get_property $cell ref_name]]} continue
    set starts [get_fanin -to $pin -startpoints_only -only_cells]
    if {[get_full_name $cell] in [lmap start $starts { get_full_name $start }]} { lappend loop $cell }
  }
  return $loop
}

proc pick_loop_slack {cells} {
  if {![llength $cells]} { return NaN }
  set ends [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count 1]
  sta::time_sta_ui [[lindex $ends 0] slack]
}

# the largest distance from a cell to the middle of its nearest spare group
proc farthest_from_spares {block dbu} {
  set members [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
      dict lappend members $group $inst
    } else {
      lappend cells $inst
    }
  }
  set centres [lmap group [dict keys $members] { cells_centroid [dict get $members $group] }]
  set farthest 0.0
  foreach inst $cells {
    set here [inst_location $inst $dbu]
    set nearest 1e30
    foreach centre $centres {
      set nearest [expr {min($nearest, [distance $here $centre])}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  return $farthest
}

proc cell_area {block dbu} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc free_spot {block target} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $target x y
  set best {}
  set best_distance 1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [expr {[$box xMin] / double($dbu) + 1.0}]
    set row_x1 [expr {[$box xMax] / double($dbu) - 3.0}]
    if {$row_x1 <= $row_x0} continue
    set row_y [expr {[$box yMin] / double($dbu)}]
    set spot_x [expr {min(max($x, $row_x0), $row_x1)}]
    set gap [expr {hypot($spot_x - $x, $row_y - $y)}]
    if {$gap < $best_distance} {
      set best [list $spot_x $row_y]
      set best_distance $gap
    }
  }
  return $best
}

# the failing endpoints by the first name of their start and end, each with its worst path
proc path_families {file} {
  set worst [dict create]
  set count [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [$end startpoint]]
    set finish [get_full_name [$end endpoint]]
    regsub {\[.*} [lindex [split $start .] 0] {} from
    regsub {\[.*} [lindex [split $finish .] 0] {} to
    set slack [sta::time_sta_ui [$end slack]]
    dict incr count "$from $to"
    if {![dict exists $worst "$from $to"] || $slack < [lindex [dict get $worst "$from $to"] 0]} {
      set levels 0
      set last ""
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [get_full_name [$pin instance]]
        if {$inst ne $last} { incr levels }
        set last $inst
      }
      dict set worst "$from $to" [list $slack $levels $start $finish]
    }
  }
  set channel [open $file w]
  puts $channel [format "%-22s %-22s %6s %8s %6s  %s" from to ends worst levels path]
  foreach {key value} [lsort -stride 2 -real -index {1 0} $worst] {
    lassign $value slack levels start finish
    puts $channel [format "%-22s %-22s %6d %8.1f %6d  %s -> %s" {*}$key [dict get $count $key] $slack $levels $start $finish]
  }
  close $channel
}
