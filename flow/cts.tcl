source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/netlist_queries.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
read_flow_constraints $::env(SDC)
# a limit on the outputs' slew, which the constraints leave to the receiving stop
set_max_transition 80 [all_outputs]
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7

keep_respin_nets

# clock wires
# the tree runs on M4 to M7, whose resistance is well under the platform's clock estimate
set_wire_rc -clock -layer M5

# clock trees
set clock_buffers [setting cts_buffers {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}]
set root_buffer [setting cts_root_buffer BUFx24_ASAP7_75t_R]
unset_dont_use [get_lib_cells [lmap cell [concat $clock_buffers $root_buffer] { string cat */ $cell }]]
set_cts_config -buf_list $clock_buffers -root_buf $root_buffer
clock_tree_synthesis -max_skew 20 -max_sink_slew 70
set ::clock_tree_built 1
estimate_parasitics -placement
report_clock_skew -digits 1 > $out_dir/skew_before_repair.txt

# timing repair behind the tree
# port budgets now count from the mean register arrival, so the constraints are read again
read_flow_constraints $::env(SDC)
estimate_parasitics -placement

# pick loop
# the respin puts one more gate into this loop, so the flow holds it 100 ps inside the cycle
set loop_flops [pick_loop_flops [get_cells dispatch.*]]
set period [get_property [get_clocks core_clk] period]
set_max_delay [expr {$period - 25 - 100}] -from $loop_flops -to $loop_flops

unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_design
repair_timing -setup -setup_margin [setting cts_setup_margin 10]
# hold delay goes first where the path has 100 ps of setup slack to spare, so that a port's zero
# minimum input delay is paid on the port's branch and not at a register's D pin that a
# critical path shares; a second pass repairs what is left
repair_timing -hold -hold_margin 10 -setup_margin 100
repair_timing -hold -hold_margin 10
detailed_placement
connect_supplies
estimate_parasitics -placement

# reports
unset_path_exceptions -from $loop_flops -to $loop_flops
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $out_dir/setup_paths.txt
path_families $out_dir/setup_families.txt
report_checks -path_delay min -scene fast -group_path_count 10 -digits 1 > $out_dir/hold_paths.txt
report_clock_skew -digits 1 > $out_dir/skew.txt
report_checks -path_delay max -from $loop_flops -to $loop_flops -group_path_count 5 -fields {fanout capacitance} -digits 1 > $out_dir/pick_loop.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $out_dir/cts.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "pick_loop_slack_ps [format %.1f [pick_loop_slack $loop_flops]]"
puts $summary "instances [llength [$block getInsts]]"
puts $summary "cell_area_um2 [format %.1f [cell_area $block $dbu]]"
close $summary

write_db $out_dir/srs_stop.odb
write_def $out_dir/srs_stop.def
