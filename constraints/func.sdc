# core_clk
create_clock -name core_clk -period 847 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# mode
# the scan enable is tied low in functional operation, so every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# both memory macros come with a typical view only, so they carry twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x256}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# core_clk: ring slots and notification
# both are tighter than the specification's 380 ps. The input half of a hop keeps 822 - 411 = 411 ps
# for its logic, the output half 822 - 511 = 311 ps for the wire from the hop register, and 100 ps
# are left for the link wire and the clock skew between two stops
set ring_inputs [get_ports {ring_cw_slot_in* ring_ccw_slot_in* ring_cw_notify_in* ring_ccw_notify_in*}]
set ring_outputs [get_ports {ring_cw_slot_out* ring_ccw_slot_out* ring_cw_notify_out* ring_ccw_notify_out*}]
set_input_delay {*}$core -max 411 $ring_inputs
set_input_delay {*}$core -min 0 $ring_inputs
set_output_delay {*}$core -max 511 $ring_outputs
set_output_delay {*}$core -min 0 $ring_outputs

# core_clk: cluster ports
set cluster_inputs [get_ports -filter "direction == input" cluster_*]
set cluster_outputs [get_ports -filter "direction == output" cluster_*]
set_input_delay {*}$core -max 340 $cluster_inputs
set_input_delay {*}$core -min 0 $cluster_inputs
set_output_delay {*}$core -max 340 $cluster_outputs
set_output_delay {*}$core -min 0 $cluster_outputs

# core_clk: reset and strap
set core_statics [get_ports {core_rst_n stop_id*}]
set_input_delay {*}$core -max 340 $core_statics
set_input_delay {*}$core -min 0 $core_statics

# core_clk: scan chains 0 to 14
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set_input_delay {*}$core -max 340 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 340 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# cfg_clk: register ring
set reg_inputs [get_ports {reg_ring_in reg_ring_in[*] reg_ring_in_valid}]
set reg_outputs [get_ports {reg_ring_out reg_ring_out[*] reg_ring_out_valid}]
set_input_delay {*}$cfg -max 2500 $reg_inputs
set_input_delay {*}$cfg -min 0 $reg_inputs
set_output_delay {*}$cfg -max 2500 $reg_outputs
set_output_delay {*}$cfg -min 0 $reg_outputs

# cfg_clk: strap
# the register ring reads the strap on cfg_clk as well, so it gets a budget on each clock
set strap [get_ports stop_id*]
set_input_delay {*}$cfg -max 2500 -add_delay $strap
set_input_delay {*}$cfg -min 0 -add_delay $strap
# the strap changes only while core_rst_n and cfg_rst_n both hold their domains in reset, so its
# paths into the other clock's registers keep a bound of one cfg_clk period in place of the
# crossing bound below, which the other clock's input delay alone would break
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -through $strap -to [get_clocks cfg_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks cfg_clk] -through $strap -to [get_clocks core_clk]

# cfg_clk: reset
set_input_delay {*}$cfg -max 2500 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min 0 [get_ports cfg_rst_n]

# cfg_clk: scan chain 15
set_input_delay {*}$cfg -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]

# crossings
# the two clocks are asynchronous: every crossing enters a two-flop synchronizer or is held
# stable by the snapshot handshake, so it is bounded to one core_clk period and has no hold check
set_max_delay 847 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# the same bound holds the acknowledge, the initialization flag and the counter copy into cfg_clk
set_max_delay 847 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
