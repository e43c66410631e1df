lassign $argv out_dir file_list sdc_file settings_file
set top srs_stop
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# a speed grade's settings, in place of the values below
set ::settings {}
if {$settings_file ne ""} { source $settings_file }
proc setting {name default} {
  if {[dict exists $::settings $name]} { return [dict get $::settings $name] }
  return $default
}

# slow corner, RVT and LVT only, since SLVT is left to timing repair. The first flavour read gives
# the flops.
foreach vt [setting synth_flavours {R L}] {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x256.lef

# every flop must have a scan twin for the swap after the floorplan
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
# the platform's weak cells crowd the routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the list names its files from the project's root, and the copy of the RTL keeps that layout
set source_root [file dirname [file dirname $file_list]]
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} { lappend sources $source_root/$line }
}

# the tie cells of srs_tie stay in a module of their own, so that the kept net each drives keeps its
# name instead of taking the name of the module's port; a pattern, since revision B's RTL has none
set_keep_hierarchy srs_tie*

# the hop registers keep their plain select, with the injection decision entering last
set_keep_hierarchy ring_lane
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates and the nets that the respin rewires stay as written
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_nets {second_pick_permit *clear_owner*}]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat $out_dir/srs_stop.v
