# worst setup paths of a placed or routed stage at the slow corner, for a trial's run record: the
# path families by start and end module, the port paths against the specification's budgets and
# the pick loop. Clocks are ideal before the tree, as the stage itself times them; a routed stage
# is timed with its tree and the SPEF given.
source flow/libraries.tcl
source flow/netlist_queries.tcl
foreach file [list $::env(INPUT_DB) $::env(SDC)] {
  if {![file exists $file]} { puts "trial paths: no $file"; exit 1 }
}
read_db $::env(INPUT_DB)
# a routed stage: its clock tree and extracted parasitics
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
}
read_flow_constraints $::env(SDC)
set_case_analysis 0 [get_ports scan_en]
if {![info exists ::env(SPEF)]} { estimate_parasitics -placement }
set period [get_property [get_clocks core_clk] period]
puts "trial paths: read $::env(INPUT_DB) and $::env(SDC), core_clk period $period ps"

# families
set worst [dict create]
set count [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100]
if {![llength $paths]} { puts "trial paths: no path under 100 ps"; exit 1 }
foreach end $paths {
  set start [get_full_name [$end startpoint]]
  set finish [get_full_name [$end endpoint]]
  regsub {\[.*} [lindex [split $start .] 0] {} from
  regsub {\[.*} [lindex [split $finish .] 0] {} to
  set slack [sta::time_sta_ui [$end slack]]
  dict incr count "$from $to"
  if {![dict exists $worst "$from $to"] || $slack < [lindex [dict get $worst "$from $to"] 0]} {
    dict set worst "$from $to" [list $slack $start $finish]
  }
}
puts [format "family %-18s %-24s %6s %8s  %s" from to ends worst_ps path]
foreach {key value} [lrange [lsort -stride 2 -real -index {1 0} $worst] 0 29] {
  lassign $value slack start finish
  puts [format "family %-18s %-24s %6d %8.1f  %s -> %s" {*}$key [dict get $count $key] $slack $start $finish]
}

# ports against the specification's budget: the slack as constrained, and as it would be with the
# external delay at the budget itself. The constrained delays are read from the functional SDC.
set sdc_text [read [open $::env(SDC)]]
proc sdc_delay {text kind group} {
  if {![regexp "set_${kind}_delay \\{\\*\\}\\\$core -max (\\d+) \\\$$group" $text -> delay]} {
    puts "trial paths: no $kind delay for $group in the SDC"
    exit 1
  }
  return $delay
}
proc port_slack {label direction ports delay budget} {
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1]
  }
  if {![llength $ends]} { puts "trial paths: no path for $label"; exit 1 }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  puts [format "port %-16s %7.1f ps at %s delay %d ps, %7.1f ps at the budget of %d ps  (%s -> %s)" $label $slack \
    $direction $delay [expr {$slack + $delay - $budget}] $budget \
    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
}
set ring_budget $::env(RING_BUDGET)
set cluster_budget $::env(CLUSTER_BUDGET)
port_slack "ring inputs" in [get_ports {ring_cw_slot_in* ring_ccw_slot_in* ring_cw_notify_in* ring_ccw_notify_in*}] \
  [sdc_delay $sdc_text input ring_inputs] $ring_budget
port_slack "ring outputs" out [get_ports {ring_cw_slot_out* ring_ccw_slot_out* ring_cw_notify_out* ring_ccw_notify_out*}] \
  [sdc_delay $sdc_text output ring_outputs] $ring_budget
port_slack "cluster inputs" in [get_ports -filter "direction == input" cluster_*] \
  [sdc_delay $sdc_text input cluster_inputs] $cluster_budget
port_slack "cluster outputs" out [get_ports -filter "direction == output" cluster_*] \
  [sdc_delay $sdc_text output cluster_outputs] $cluster_budget

# pick loop, against the cycle less the respin's 100 ps
set loop_flops [pick_loop_flops [get_cells dispatch.*]]
puts [format "pick loop %8.1f ps" [pick_loop_slack $loop_flops]]
