# LAYOUT PICTURE
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeram7_256x256 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The rails and straps would cover the whole core at this scale, so the supply nets are left out: the picture shows
# the macros, their halos and the pins.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
