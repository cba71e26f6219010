# layout picture from a def

set platform $::env(PLATFORM_DIR)
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro [list fakeregfile_32x46 fakeregfile_128x64 [expr {[info exists ::env(PSB_MACRO)] ? $::env(PSB_MACRO) : "fakeram7_64x256"}]] {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# supply nets and the upper layers hide the cells, so they stay off unless asked for
set options [list {Layers/M8 false} {Layers/M9 false} {Layers/V7 false} {Layers/V8 false} {Nets/Power false} {Nets/Ground false}]
if {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)} {
  set options {}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$arguments $::env(PICTURE_PNG)
