source [file dirname [info script]]/libraries.tcl
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
read_flow_constraints $::env(SDC)

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2 along the rows, vertical M5 straps, then M6 and M7 straps that carry the
# current over the macros and the keep-out. The supply pins are the M7 straps. The keep-out's
# routing blockage stops the rails and M5 straps at its edge.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between M6 and M7 stand 34 nm apart, under the 45 nm of the sign-off deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# macro grids
# the SRAMs bring their supply on M4 stripes, which the core's M5 straps cross and join by vias
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/srs_stop.odb
write_def $out_dir/srs_stop.def
