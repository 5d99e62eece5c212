set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(PORT_PICTURE_DEF)

# VIEW
# Fillers and supply wiring hide the cells and signal wires at this scale, so they are left out.
set options {}
foreach control {{Nets/Power false} {Nets/Ground false} {{Instances/Physical/Fill cell} false}} {
    lappend options -display_option $control
}
save_image -resolution 0.2 {*}$options $::env(PORT_PICTURE)
