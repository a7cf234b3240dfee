source flow/common/read_libraries.tcl
source flow/common/checks.tcl

# NETLIST AND CONSTRAINTS
read_verilog $::env(FLOW_INPUT)
link_design $::env(DESIGN)
read_sdc $::env(FLOW_SDC)
check_constraint_queries

# OUTLINE
# The outline is rounded up to whole sites and rows, so that no row is lost
# to snapping. The core leaves one site and one row free at the die's edges,
# so that no rail lies outside the die, while the SRAMs sit on the die's own
# corners.
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set sites [expr {int(ceil($::env(BANK_WIDTH) / $site_width - 1e-6))}]
set rows [expr {int(ceil($::env(BANK_HEIGHT) / $row_height - 1e-6))}]
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
initialize_floorplan -site CoreSite -die_area "0 0 $width $height" \
    -core_area "$site_width $row_height [expr {$width - $site_width}] [expr {$height - $row_height}]"
puts [format "outline %.3f x %.3f um" $width $height]

# TRACKS
# Metal1 to Metal5 follow the cells' grid (0.48 um across, 0.42 um up) rather
# than the layers' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM COPIES
# Each copy is found by its master, and its lane by the number in its name.
set block [ord::get_db_block]
set copies {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
        error "SRAM [$inst getName] names no lane"
    }
    dict set copies $lane [$inst getName]
}
if {[lsort [dict keys $copies]] ne {0 1 2}} {
    error "expected SRAM copies of lanes 0, 1 and 2, found [dict keys $copies]"
}

# Copies 0 and 1 sit in the south corners with their pins up, and copy 2 at
# the north centre with its pins down, so that all three read words meet in
# the band between them.
set master [[$block findInst [dict get $copies 0]] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set centre_x [expr {round(($width - $sram_width) / 2 / 0.005) * 0.005}]
set places [list \
    0 0 0 MX \
    1 [expr {$width - $sram_width}] 0 MX \
    2 $centre_x [expr {$height - $sram_height}] R0]
foreach {lane x y orientation} $places {
    set inst [$block findInst [dict get $copies $lane]]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "SRAM copy %d %s at (%.3f, %.3f) %s" $lane [$inst getName] $x $y $orientation]
}
check_macros

# HALOS
set halo $::env(BANK_SRAM_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Segments of the edges beside the copies, from the copies' places.
set north_copy [[$block findInst [dict get $copies 2]] getBBox]
set south_west_copy [[$block findInst [dict get $copies 0]] getBBox]
set south_east_copy [[$block findInst [dict get $copies 1]] getBBox]
set corner 5
set segment(north,west) "top:$corner-[expr {[ord::dbu_to_microns [$north_copy xMin]] - $halo}]"
set segment(north,east) "top:[expr {[ord::dbu_to_microns [$north_copy xMax]] + $halo}]-[expr {$width - $corner}]"
set segment(south,gap) "bottom:[ord::dbu_to_microns [$south_west_copy xMax]]-[ord::dbu_to_microns [$south_east_copy xMin]]"

# Each port goes to the segment of its interface in pins.txt, and a port
# that no line names stops the stage.
set placed_ports {}
set plan [open flow/bank/pins.txt]
foreach line [split [read $plan] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set patterns [lassign $line edge part]
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name] && $name ni $placed_ports} {
                lappend names $name
                lappend placed_ports $name
                break
            }
        }
    }
    puts "pins $edge $part: [llength $names] ports in $segment($edge,$part)"
    set_io_pin_constraint -pin_names $names -region $segment($edge,$part)
}
close $plan
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed_ports} {
        error "port [$bterm getName] has no segment in pins.txt"
    }
}
lassign $::env(BANK_PIN_LAYERS) horizontal_layer vertical_layer
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -corner_avoidance $corner -min_distance 1 \
    -exclude left:* -exclude right:*

# ROUTING LAYERS
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

source flow/common/save_stage.tcl
