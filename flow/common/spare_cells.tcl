# SPARE CELL CLUSTERS
# A cluster is one mix of spare cells around a point, named
# spare_<cluster>_<kind><n>, where kind is the cell's function (flop, nand2,
# nor2, and so on, tielow and tiehigh for its tie cells). Every input is tied,
# to the nets spare_<cluster>_low<n> and spare_<cluster>_high<n>. Outputs stay open, apart from each
# flop's Q, which the scan stitch joins to its chain. The flops take the
# level's free-running clock here, so that the clock tree is built with them.
set ::spare_block [ord::get_db_block]
set ::spare_cells {}

# ROWS
# Each row keeps the spans that fixed cells and macros take in it, and spare
# cells are added to them as they are placed. Short rows, such as those in the
# channels between SRAMs, carry the macros' pin wiring and take no spares. Cells that global placement
# left on top of each other are not fixed, and detailed placement moves them
# around the spares later.
set ::spare_rows {}
set shortest [ord::microns_to_dbu $::env(SPARE_MIN_ROW)]
foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $shortest} continue
    lappend ::spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set ::spare_rows [lsort -integer -index 0 $::spare_rows]
for {set row 0} {$row < [llength $::spare_rows]} {incr row} {
    set ::spare_taken($row) {}
}
foreach inst [$::spare_block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set row 0} {$row < [llength $::spare_rows]} {incr row} {
        lassign [lindex $::spare_rows $row] y0 y1 x0 x1
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        lappend ::spare_taken($row) [list [$box xMin] [$box xMax]]
    }
}

# NEAREST FREE SITE
# Places a cell on the free site nearest to a point, in dbu, and locks it
# there, so that later placement moves the logic around it.
proc spare_place {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    for {set row 0} {$row < [llength $::spare_rows]} {incr row} {
        lassign [lindex $::spare_rows $row] y0 y1 x0 x1 site orient
        set dy [expr {abs($y0 - $y)}]
        if {$best ne {} && $dy >= [lindex $best 0]} continue
        set candidates [list [expr {$x0 + max(0, min($x1 - $x0 - $width, $x - $x0)) / $site * $site}]]
        foreach taken $::spare_taken($row) {
            lassign $taken left right
            lappend candidates [expr {$x0 + (($right - $x0 + $site - 1) / $site) * $site}]
            lappend candidates [expr {$x0 + (($left - $width - $x0) / $site) * $site}]
        }
        foreach candidate $candidates {
            if {$candidate < $x0 || $candidate + $width > $x1} continue
            set cost [expr {abs($candidate - $x) + $dy}]
            if {$best ne {} && $cost >= [lindex $best 0]} continue
            set free 1
            foreach taken $::spare_taken($row) {
                if {$candidate < [lindex $taken 1] && [lindex $taken 0] < $candidate + $width} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $cost $row $candidate $y0 $orient]
            }
        }
    }
    if {$best eq {}} {
        error "no free site for [$inst getName]"
    }
    lassign $best cost row new_x new_y orient
    lappend ::spare_taken($row) [list $new_x [expr {$new_x + $width}]]
    $inst setOrient $orient
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus LOCKED
}

# CLUSTER
# Creates one cluster at a point in um. The mix is a list of master and
# count pairs. Tie cells are added so that none drives more inputs than the
# library's fanout limit.
proc spare_cluster {name x y clock_net mix} {
    set db [ord::get_db]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set fanout $::env(SPARE_TIE_FANOUT)
    set low_pins {}
    set high_pins {}
    set cells {}

    foreach {master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set kind [regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1}]
        if {[string match sg13g2_sdf* $master_name]} {
            set kind flop
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $::spare_block $master spare_${name}_${kind}$index]
            spare_place $inst $x $y
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                switch -- $pin {
                    CLK { $iterm connect $clock_net }
                    SCD - SCE { }
                    SET_B - RESET_B { lappend high_pins $iterm }
                    default { lappend low_pins $iterm }
                }
            }
        }
    }

    # TIE CELLS
    foreach {pins master_name output} [list $low_pins $::env(SPARE_TIE_LOW) L_LO $high_pins $::env(SPARE_TIE_HIGH) L_HI] {
        set level [expr {$output eq "L_LO" ? "low" : "high"}]
        for {set first 0; set index 0} {$first < [llength $pins]} {incr first $fanout; incr index} {
            set tie [odb::dbInst_create $::spare_block [$db findMaster $master_name] spare_${name}_tie${level}$index]
            spare_place $tie $x $y
            lappend cells $tie
            set net [odb::dbNet_create $::spare_block spare_${name}_${level}$index]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
        }
    }

    # Repair leaves the gates and tie cells alone. The flops stay free,
    # since the clock tree builder stops at a kept sink.
    foreach inst $cells {
        if {![string match *_flop* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    lappend ::spare_cells {*}$cells
    return $cells
}

# CENTRE OF A UNIT
# The mean place of the cells whose names, without the netlist's escapes,
# match a pattern, in um.
proc spare_centre {pattern} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$::spare_block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        error "no cells match $pattern"
    }
    return [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}

# REPORT
# Spare cells and area apart from the function's cells.
proc spare_report {path} {
    set spare_count 0
    set spare_area 0.0
    set other_count 0
    set other_area 0.0
    set flops 0
    foreach inst [$::spare_block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match spare_* [$inst getName]]} {
            incr spare_count
            set spare_area [expr {$spare_area + $area}]
            if {[string match *_flop* [$inst getName]]} {
                incr flops
            }
        } else {
            incr other_count
            set other_area [expr {$other_area + $area}]
        }
    }
    set report [open $path w]
    puts $report [format "spare cells %d (%d flops), %.1f um2" $spare_count $flops $spare_area]
    puts $report [format "function cells %d, %.1f um2" $other_count $other_area]
    puts $report [format "spare share of cell area %.2f%%" [expr {100.0 * $spare_area / ($spare_area + $other_area)}]]
    close $report
    puts [format "spare cells %d (%d flops, %.1f um2) beside %d function cells (%.1f um2)" \
        $spare_count $flops $spare_area $other_count $other_area]
}
