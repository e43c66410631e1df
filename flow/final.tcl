source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/netlist_queries.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)

# fill
# plain fillers of all three implants, since decap cells added after routing can break
# spacing to the wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement

# the database and the DEF are written before extraction, which drops the router's patches
write_db $out_dir/srs_stop.odb
write_def $out_dir/srs_stop.def
write_verilog $out_dir/srs_stop.v

# layout
set gds_dir $::platform/gds
write_gds -tech $::platform/KLayout/asap7.lyt -allow_empty {fake.*} \
  -cells [list $gds_dir/asap7sc7p5t_28_R_220121a.gds $gds_dir/asap7sc7p5t_28_L_220121a.gds \
    $gds_dir/asap7sc7p5t_28_SL_220121a.gds $gds_dir/asap7sc7p5t_28_SRAM_220121a.gds] \
  $out_dir/srs_stop.gds

# extracted timing
set rules $::platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
write_spef $out_dir/srs_stop.spef
# read again after extraction, so that the port budgets count from the register that sign-off takes
read_flow_constraints $::env(SDC)
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $out_dir/setup_paths.txt
path_families $out_dir/setup_families.txt
report_checks -path_delay min -scene fast -group_path_count 10 -digits 1 > $out_dir/hold_paths.txt
set loop_flops [pick_loop_flops [get_cells dispatch.*]]
report_checks -path_delay max -from $loop_flops -to $loop_flops -group_path_count 5 -fields {fanout capacitance} -digits 1 > $out_dir/pick_loop.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slvt 0
set counted 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name] || [$master isBlock]} continue
  incr counted
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set summary [open $out_dir/final.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "pick_loop_slack_ps [format %.1f [pick_loop_slack $loop_flops]]"
puts $summary "cells $counted"
puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $counted}]]"
puts $summary "cell_area_um2 [format %.1f $area]"
close $summary
