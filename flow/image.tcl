set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# The grid would hide the cells, so supply nets are left out. The detailed view draws cells that are
# smaller than a pixel.
set options {}
foreach {control visible} {Nets/Power false Nets/Ground false Instances/Physical/* false Misc/Detailed\ view true} {
    lappend options -display_option [list $control $visible]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options [file normalize $::env(IMAGE_PNG)]
