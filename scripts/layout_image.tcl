set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(DEF)

# cells, macros, blockages and pins, with the supply grid only on request
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control $::env(SHOW_POWER)]
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
