set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# slow corner for setup, fast corner for hold, and the typical view alone for both SRAMs
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}

# a speed grade's settings by stage, in place of the values that the stages give revision A
set ::settings {}
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} { source $::env(SETTINGS) }
proc setting {name default} {
  if {[dict exists $::settings $name]} { return [dict get $::settings $name] }
  return $default
}

proc read_physical_libraries {platform} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $platform/lef/fakeram7_256x256.lef
}

# weak cells crowd the routing, and new flops and clock gates come only from the scan swap and the spares
proc bar_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFF* */DHL* */DLL* */ICG* */SDFL*}]
  # SLVT stays out until the timing repair after the clock tree
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}

proc read_flow_constraints {sdc} {
  read_sdc $sdc
  # the flow leaves the scan enable free so that it is buffered and the shift paths are timed.
  # Sign-off holds it by case analysis in each mode.
  unset_case_analysis [get_ports scan_en]
  source $::platform/setRC.tcl
  # repairs keep the buffer behind every input and ahead of every output, which sign-off's
  # electrical check asks for
  set_opt_config -keep_port_buffers 1
}

# the nets that the respin rewires stay whole and keep their names
proc keep_respin_nets {} {
  set names [setting kept_nets {second_pick_flag *clear_owner_flag}]
  if {[llength $names]} { set_dont_touch [get_nets $names] }
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}
