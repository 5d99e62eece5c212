set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TOP_PORT_LEF)
read_def $::env(PICTURE_DEF)

# VIEW
# Supply wiring hides the cells at this scale, so it is left out.
set options {}
foreach control {{Nets/Power false} {Nets/Ground false} {Misc/Regions true}} {
    lappend options -display_option $control
}
save_image -resolution $::env(PICTURE_UM_PER_PIXEL) {*}$options $::env(PICTURE_PNG)
