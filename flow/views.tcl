set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set_thread_count 8

# one corner a session, since with both loaded the fast model takes the slow clock-to-output
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_256x256.lib

read_db $::env(INPUT_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# timing model
# the model's constraints leave out set_driving_cell, which would otherwise add the driver's delay
# to every arc from the clock port
if {[info exists ::env(LIBERTY)]} {
  write_timing_model -library_name [file rootname [file tail $::env(LIBERTY)]] -cell_name srs_stop $::env(LIBERTY)
}

# abstract
# exact shapes rather than whole occupied layers, so the keep-out stays open below M6
if {[info exists ::env(LEF)]} {
  write_abstract_lef $::env(LEF)
}

# constraints with the helper procedures expanded
if {[info exists ::env(WRITE_SDC)]} {
  write_sdc -digits 3 $::env(WRITE_SDC)
}
