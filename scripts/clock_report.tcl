set corner $::env(CORNER)
set processes {slow SS fast FF}
if {![dict exists $processes $corner]} { error "CORNER must be slow or fast, not '$corner'" }
set process [dict get $processes $corner]
foreach name {DEF SDC} {
  if {![file readable $::env($name)]} { error "no readable $name at '$::env($name)'" }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} { error "no readable SPEF at '$spef'" }

# one corner's Liberty only: the two SRAMs have a typical view, which stands in at both corners
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(DEF)

# the tree as built, without the constraints' OCV derates: early and late then differ only by the
# Liberty's minimum and maximum pin loads and the slews that follow
read_sdc $::env(SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} { error "time unit is not 1 ps" }

proc summary {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted { set sum [expr {$sum + $value}] }
  list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

set out [open $::env(OUT) w]
puts $out "corner $corner ($process cells, typical SRAM views), parasitics $parasitics, no derates"
puts $out [format "%-8s %-14s %6s %6s  %8s %8s %8s %8s  %s" clock sinks pins edge min mean max skew "earliest and latest pin (late arrival)"]
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} { incr clock_buffers }
}
foreach clock {core_clk cfg_clk} {
  lassign [lmap edge [[get_clocks $clock] waveform] { sta::time_sta_ui $edge }] rise_edge fall_edge
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] { lappend sinks [list $pin rise $rise_edge] }
  foreach pin [all_registers -clock_pins -fall_clock $clock] { lappend sinks [list $pin fall $fall_edge] }

  # a macro with two clock pins shows only one of them as a register clock pin, so both are taken here
  set known [dict create]
  foreach sink $sinks { dict set known [get_full_name [lindex $sink 0]] 1 }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]] {
    if {![get_property $pin is_clock] || [dict exists $known [get_full_name $pin]]} continue
    if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} { lappend sinks [list $pin rise $rise_edge] }
  }
  if {![llength $sinks]} { error "no register or macro clock pin on $clock" }

  # every sink, then the macros alone, because their clock pins are balanced with the flops around them
  foreach group {all macros} {
    set late {}
    set early {}
    set names {}
    set falling 0
    foreach sink $sinks {
      lassign $sink pin edge time
      set cell [get_property [$pin instance] ref_name]
      if {$group eq "macros" && ![string match fake* $cell]} continue
      if {$edge eq "fall"} { incr falling }
      lappend late [expr {[get_property $pin arrival_max_$edge] - $time}]
      lappend early [expr {[get_property $pin arrival_min_$edge] - $time}]
      lappend names [get_full_name $pin]
    }
    if {![llength $late]} {
      puts $out [format "%-8s %-14s %6d" $clock $group 0]
      continue
    }
    set order [lsort -real -indices $late]
    set extremes "[lindex $names [lindex $order 0]], [lindex $names [lindex $order end]]"
    foreach kind {late early} {
      lassign [summary [set $kind]] min mean max
      puts $out [format "%-8s %-14s %6d %6s  %8.1f %8.1f %8.1f %8.1f  %s" $clock $group [llength [set $kind]] $kind \
        $min $mean $max [expr {$max - $min}] [expr {$kind eq "late" ? $extremes : ""}]]
    }
    if {$falling} { puts $out "$clock $group: $falling pins take the falling edge, counted from the fall at $fall_edge ps" }
  }
}
puts $out "clock tree buffers named clkbuf*: $clock_buffers"
close $out
puts "clock report for $corner written to $::env(OUT)"
