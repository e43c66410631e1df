proc fail {message} {
  puts stderr "two_stop: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
  return $::env($name)
}

set started [clock milliseconds]
set corner [setting CORNER]
set netlist [setting NETLIST]
set top [setting TOP]
set spef [setting SPEF]
set sdc [setting SDC]
set clocks [setting CLOCKS]
set link_delay [setting LINK_DELAY]
set skew [setting SKEW]
set allowance [setting ALLOWANCE]
set report [setting REPORT]

if {![dict exists {slow SS fast FF} $corner]} { fail "CORNER must be slow or fast, not '$corner'" }
if {$clocks ni {propagated ideal}} { fail "CLOCKS must be propagated or ideal, not '$clocks'" }
foreach value [list $link_delay $skew $allowance] {
  if {![string is double -strict $value] || $value < 0} { fail "'$value' is not a delay in ps" }
}
# the split must use the whole allowance, or the hop would be timed against less than the
# specification asks
if {abs($link_delay + $skew - $allowance) > 0.001} {
  fail "link delay $link_delay ps plus skew $skew ps is not the link allowance of $allowance ps"
}
foreach file [list $netlist $top $sdc] {
  if {![file readable $file]} { fail "cannot read $file" }
}
if {$spef ne "" && ![file readable $spef]} { fail "cannot read $spef" }
# only a placed netlist, which has neither a clock tree nor wires, is timed without parasitics
if {$spef eq "" && $clocks eq "propagated"} { fail "SPEF is empty, and a netlist with a clock tree needs its parasitics" }

# values of the block constraints
set text [read [set channel [open $sdc]]]
close $channel
set patterns {
  period {^create_clock -name core_clk -period ([0-9.]+) \[get_ports core_clk\]$}
  setup_uncertainty {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]$}
  hold_uncertainty {^set_clock_uncertainty -hold ([0-9.]+) \[get_clocks core_clk\]$}
  early {^set_timing_derate -early ([0-9.]+)$}
  late {^set_timing_derate -late ([0-9.]+)$}
  macro_early {^set_timing_derate -cell_delay -early ([0-9.]+) \[get_lib_cells \{([^\}]+)\}\]$}
  macro_late {^set_timing_derate -cell_delay -late ([0-9.]+) \[get_lib_cells \{([^\}]+)\}\]$}
}
foreach {name pattern} $patterns {
  if {![regexp -line $pattern $text -> value cells]} { fail "$sdc has no line that matches '$pattern'" }
  set constraint($name) $value
  if {[string match macro_* $name]} { set macro_cells $cells }
}

# libraries
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
# the memories have a typical view only, which both corners take
lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram7_256x256.lib
foreach library $libraries {
  if {![file readable $library]} { fail "cannot read $library" }
  if {[catch {read_liberty $library} message]} { fail "cannot read $library: $message" }
}

# netlists
foreach file [list $netlist $top] {
  if {[catch {read_verilog $file} message]} { fail "cannot read $file: $message" }
}
if {[catch {link_design two_stop} message] || [get_cells -quiet stop_a] eq ""} {
  fail "cannot link two_stop: $message"
}

# cells without a timing view may only be the tap and filler cells
set boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [$instance liberty_cell] ne "NULL"} continue
  dict incr boxes [get_property $instance ref_name]
}
dict for {cell count} $boxes {
  if {![string match TAPCELL_* $cell] && ![string match FILLER* $cell]} {
    fail "$count instances of $cell have no Liberty view"
  }
}

# parasitics
set unannotated {}
if {$spef ne ""} {
  foreach stop {stop_a stop_b} {
    if {[catch {read_spef -path $stop $spef} message]} { fail "cannot read $spef for $stop: $message" }
  }
  # the top has no parasitics of its own, so a driver inside a stop may miss only its loads
  # outside that stop, and a driver with no load at all may miss its wire
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set driver ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {[regexp {^  (\S+)} $line -> load]} {
      if {[regexp {^(stop_[ab])/} $driver -> stop] && [string match $stop/* $load]} { lappend unannotated "$driver to $load" }
    } elseif {[regexp {^ (\S+)} $line -> driver]} {
      if {$section eq "unannotated" && [regexp {^stop_[ab]/} $driver]} {
        set net [[get_pins $driver] net]
        if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} { lappend unannotated $driver }
      }
    } elseif {[string trim $line] ne ""} {
      fail "unexpected line in the parasitics annotation report: $line"
    }
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] wires inside the stops have no parasitics, the first [lindex $unannotated 0]"
  }
}

# clock
create_clock -name core_clk -period $constraint(period) [get_ports core_clk]
set_clock_uncertainty -setup $constraint(setup_uncertainty) [get_clocks core_clk]
set_clock_uncertainty -hold $constraint(hold_uncertainty) [get_clocks core_clk]
set entries [dict create]
foreach stop {stop_a stop_b} {
  dict set entries $stop [get_pins -of_objects [get_nets $stop/core_clk]]
}
if {$clocks eq "propagated"} {
  # a stop whose clock port drives the registers directly has no tree to propagate through
  dict for {stop pins} $entries {
    if {[llength $pins] > 64} {
      fail "$stop/core_clk drives [llength $pins] pins, so the netlist has no clock tree: time it with ideal clocks"
    }
  }
  set_propagated_clock [get_clocks core_clk]
}

# derates and mode
set_timing_derate -early $constraint(early)
set_timing_derate -late $constraint(late)
set_timing_derate -cell_delay -early $constraint(macro_early) [get_lib_cells $macro_cells]
set_timing_derate -cell_delay -late $constraint(macro_late) [get_lib_cells $macro_cells]
set_case_analysis 0 [get_ports {stop_a_scan_en stop_b_scan_en}]

# link and clock cells
# both stand for the allowance, which is counted exactly once, so they are not derated
set link_cells [get_cells link_*]
set clock_cells [get_cells {clock_stop_a clock_stop_b}]
if {[llength $link_cells] == 0 || [llength $clock_cells] != 2} { fail "$top lacks the link or clock cells" }
set_timing_derate -cell_delay -early 1.0 [concat $link_cells $clock_cells]
set_timing_derate -cell_delay -late 1.0 [concat $link_cells $clock_cells]
# a link may be as short as an abutment, so hold takes no link delay and the whole allowance as skew
foreach cell $link_cells {
  set from [get_pins [get_full_name $cell]/A]
  set to [get_pins [get_full_name $cell]/Y]
  set_assigned_delay -cell -max -from $from -to $to $link_delay
  set_assigned_delay -cell -min -from $from -to $to 0
}

proc apply_skew {stop_a_delay stop_b_delay} {
  foreach stop {stop_a stop_b} delay [list $stop_a_delay $stop_b_delay] {
    if {$::clocks eq "propagated"} {
      set_assigned_delay -cell -from [get_pins clock_$stop/A] -to [get_pins clock_$stop/Y] $delay
    } else {
      set pins [dict get $::entries $stop]
      unset_clock_latency $pins
      if {$delay > 0} { set_clock_latency $delay $pins }
    }
  }
}

# checks
set cases [list "stop_b $skew ps late" [list 0 $skew] setup "stop_b $skew ps early" [list $skew 0] setup \
  "stop_b $allowance ps late" [list 0 $allowance] hold "stop_b $allowance ps early" [list $allowance 0] hold]
set checks [dict get {slow {setup hold} fast {hold}} $corner]
set rows {}
set failed 0
set worst [dict create]
foreach {case delays case_check} $cases {
  if {$case_check ni $checks} continue
  apply_skew {*}$delays
  foreach check [list $case_check] {
    set side [dict get {setup max hold min} $check]
    foreach direction {cw ccw} {
      set pins [get_pins link_${direction}_*/Y]
      set timed 0
      set untimed {}
      foreach pin $pins {
        if {[get_property $pin slack_$side] < 1e20} { incr timed } else { lappend untimed [get_full_name $pin] }
      }
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {$timed == 0 || [llength $ends] == 0} {
        fail "no $check path from stop to stop through the $direction links ($case)"
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      lappend rows [list $check $case $direction "$timed/[llength $pins]" [format %.1f $slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      if {$slack < 0} { incr failed }
      if {[llength $untimed]} {
        lappend untimed_rows [list $check $case $direction $untimed]
        incr failed
      }
      if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
        sta::redirect_string_begin
        report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {slew capacitance} -digits 1
        dict set worst $check [list $slack $case $direction [sta::redirect_string_end]]
      }
    }
  }
}

# report
set channel [open $report w]
puts $channel "corner $corner ($process cells, typical memories)"
puts $channel "netlist $netlist"
if {$spef eq ""} {
  puts $channel "parasitics none: the wires inside the stops are absent"
} else {
  puts $channel "parasitics $spef, read into stop_a and stop_b"
}
puts $channel "clocks $clocks"
if {$spef ne "" && $clocks eq "propagated"} {
  puts $channel "scope full: netlist with parasitics and propagated clocks"
} else {
  puts $channel "scope partial: not the hop check of the routed stop"
}
puts $channel "links [get_property [lindex $link_cells 0] ref_name] cells with fixed delays, and no parasitics on the nets\
  between them and the stop ports"
puts $channel "link allowance $allowance ps: setup with link delay $link_delay ps and clock skew $skew ps, hold with no link delay and clock skew $allowance ps"
puts $channel "period $constraint(period) ps, uncertainty $constraint(setup_uncertainty) ps setup and $constraint(hold_uncertainty) ps hold,\
  derate $constraint(early)/$constraint(late), memories $constraint(macro_early)/$constraint(macro_late)"
dict for {cell count} $boxes { puts $channel "no timing view, not timed: $count $cell" }
puts $channel ""
set format "%-6s %-20s %-4s %-8s %9s  %s -> %s"
puts $channel [format $format check case way timed "slack ps" startpoint endpoint]
foreach row $rows {
  puts $channel [format $format {*}$row]
}
if {[info exists untimed_rows]} {
  foreach row $untimed_rows {
    lassign $row check case direction pins
    puts $channel "untimed, so failed: no $check path through [llength $pins] $direction links ($case): [join $pins { }]"
  }
}
foreach check $checks {
  lassign [dict get $worst $check] slack case direction path
  puts $channel ""
  puts $channel "worst $check path, $direction, $case"
  puts $channel [string trimright $path]
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts $channel ""
puts $channel [format "run time %.0f s" $seconds]
set result [expr {$failed ? "FAIL" : "PASS"}]
puts $channel "result $corner $result"
close $channel
puts "two_stop $corner: $result, [llength $rows] checks, $failed failed"
exit [expr {$failed ? 1 : 0}]
