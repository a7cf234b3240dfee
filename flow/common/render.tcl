# LAYOUT
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# Supply wires are hidden so that the SRAMs and the placed cells show.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal1 false} \
    [file normalize $::env(IMAGE)]
