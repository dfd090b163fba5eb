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

# Supply wires and rails hide the cells at this scale, so only the top straps are drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
