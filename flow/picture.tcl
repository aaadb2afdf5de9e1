set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x34 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PARTITION_LEFS)]} {
  foreach lef $::env(PARTITION_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# cells, macros and pins, without the supply grid that would hide the cells
set resolution 0.15
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {{Misc/Scale bar} true} $::env(IMAGE)
