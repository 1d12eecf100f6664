# Picture of a stage's DEF, by OpenROAD
#   openroad -exit flow/picture.tcl   with PICTURE_DEF, PICTURE_PNG, PLATFORM_DIR and FLOW_LEVEL set

set platform $::env(PLATFORM_DIR)
set level $::env(FLOW_LEVEL)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "rmu_slice"} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
} else {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(PICTURE_DEF)
# cells and macros show; the supply straps would hide them
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)
