source flow/common/load_stage.tcl

set block [ord::get_db_block]
set tap_layer [[ord::get_db_tech] findLayer TopMetal2]

# SUPPLY TAPS
# VDD and VDD_TAG each enter at five taps along the die, one point on one
# TopMetal2 strap of the net at each tap. VDD_TAG's taps sit on the strap
# nearest the middle of the bank row, which it feeds, and VDD's on the strap
# nearest the middle of the north strip, where most of the top's cells are.
# VSS enters at a tap beside each of them, on the VSS strap nearest it. The
# points are written for the sign-off's power sources.
proc strap_near {net_name x y} {
    global block tap_layer
    set dbu_x [ord::microns_to_dbu $x]
    set best ""
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $tap_layer || [$box getDX] < [$box getDY]} continue
            if {$dbu_x < [$box xMin] || $dbu_x > [$box xMax]} continue
            set middle [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$best eq "" || abs($middle - $y) < abs($best - $y)} {
                set best $middle
            }
        }
    }
    if {$best eq ""} {
        error "no TopMetal2 strap of $net_name at x $x"
    }
    return $best
}

set bank_y0 1e9
set bank_y1 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bank_y0 [expr {min($bank_y0, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    set bank_y1 [expr {max($bank_y1, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}
set core_y1 [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set feeds [dict create VDD_TAG [expr {($bank_y0 + $bank_y1) / 2}] VDD [expr {($bank_y1 + $core_y1) / 2}]]

set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set offset $::env(TOP_VSS_TAP_OFFSET)
set points [dict create VDD {} VDD_TAG {} VSS {}]
foreach fraction $::env(TOP_TAP_FRACTIONS) {
    set x [expr {$fraction * $width}]
    dict for {net_name feed_y} $feeds {
        set y [strap_near $net_name $x $feed_y]
        dict lappend points $net_name [format {["TopMetal2", %.2f, %.2f]} $x $y]
        set ground_y [strap_near VSS [expr {$x + $offset}] $y]
        dict lappend points VSS [format {["TopMetal2", %.2f, %.2f]} [expr {$x + $offset}] $ground_y]
    }
}

set sources [open $::env(RESULTS)/power_sources.toml w]
dict for {net_name list} $points {
    puts $sources "sources.$net_name = \[[join $list {, }]\]"
    puts "taps $net_name: [llength $list] points"
}
close $sources
puts [exec cat $::env(RESULTS)/power_sources.toml]
