# the pick loop's setup slack on a sign-off run's own database and slow-corner parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set run $::env(SIGNOFF_RUN)
foreach file [list $run/layout/final.odb $run/parasitics/SS.spef] {
  if {![file exists $file]} { puts "pick loop: no $file"; exit 1 }
}

foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $run/layout/final.odb
read_spef $run/parasitics/SS.spef
set ::clock_tree_built 1
# the functional constraints of the configuration, revision A's unless SDC names others
read_sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/func.sdc"}]
source flow/netlist_queries.tcl

set loop_flops [pick_loop_flops [get_cells dispatch.*]]
if {![llength $loop_flops]} { puts "pick loop: no loop registers found"; exit 1 }
report_checks -path_delay max -from $loop_flops -to $loop_flops -fields {fanout capacitance} -digits 1
set slack [pick_loop_slack $loop_flops]
if {$slack eq "NaN"} { puts "pick loop: no timed path"; exit 1 }
puts "pick_loop_slack_ps [format %.1f $slack] ([llength $loop_flops] registers, slow corner, $run)"
if {$slack < 100} { puts "pick loop: under the 100 ps that the respin needs"; exit 1 }
