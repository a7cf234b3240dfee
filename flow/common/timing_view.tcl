# Each level's views.tcl sets corner, views, view_name and spef first.
if {[llength $::env(LIBRARY_CORNERS)] != 1} {
    error "a timing view takes one corner, not $::env(LIBRARY_CORNERS)"
}

# DESIGN AND CONSTRAINTS
# The functional constraints are read without their driving cells, because
# the level above times its own drivers into the block's pins.
set ::timing_view 1
set ::clock_tree_built 1
source flow/common/load_stage.tcl
set_propagated_clock [all_clocks]
file mkdir $views

# PARASITICS
source flow/common/corner_spef.tcl

# TIMING VIEW
# The constraints hold the 5% OCV derates. The model keeps them in its check
# arcs (setup and hold at the inputs), as the block's own paths are signed
# off, and leaves them out of its delay arcs (clock to output, and the clock
# tree paths that give the insertion delay), because the level above derates
# every cell delay once, the clock-to-output arcs among them. The view
# comparisons fail where a view breaks this.
write_timing_model -library_name $view_name $views/$view_name.lib
