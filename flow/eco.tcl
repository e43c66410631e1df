source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/netlist_queries.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
set ::clock_tree_built 1

# the port budgets count from a register near the mean clock arrival, which is chosen when the
# constraints are read; read after extraction, as sign-off does, they pick the same register
set rules $::platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
read_flow_constraints $::env(SDC)
# a limit on the outputs' slew, which the constraints leave to the receiving stop
set_max_transition 80 [all_outputs]
bar_cells
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
keep_respin_nets
set_routing_layers -signal M2-M7 -clock M4-M7

# pick loop
set loop_flops [pick_loop_flops [get_cells dispatch.*]]
set period [get_property [get_clocks core_clk] period]
set_max_delay [expr {$period - 25 - 100}] -from $loop_flops -to $loop_flops

# repair on extracted wires
# each round sizes and buffers the misses, routes the touched nets again and extracts. Sign-off's
# extraction read hold up to 3 ps worse than the flow's (run 019), hence the margin.
repair_routed_timing -rounds 3 -hold_margin 10 -extract_args [list -ext_model_file $rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set violations [finish_route]
puts "route violations left: $violations"
check_wiring
connect_supplies

write_db $out_dir/srs_stop.odb
write_def $out_dir/srs_stop.def
