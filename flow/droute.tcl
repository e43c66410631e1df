source [file dirname [info script]]/libraries.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
keep_respin_nets

# detailed route
# signals stay on M2 to M7, and the keep-out's blockage holds every wire below M6 out of it
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out_dir/route_drc.rpt
set violations [finish_route]
puts "route violations left: $violations"
check_wiring

write_db $out_dir/srs_stop.odb
write_def $out_dir/srs_stop.def
