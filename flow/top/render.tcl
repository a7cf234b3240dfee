# LAYOUT
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# The die is named as the area, because the default view of an outline this
# long writes no image. Supply wires are hidden so that the banks and the
# placed cells show.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 3000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    [file normalize $::env(IMAGE)]
if {![file exists $::env(IMAGE)]} {
    error "no picture written to $::env(IMAGE)"
}
