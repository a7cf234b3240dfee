# LANE COLUMNS
# The copies of a lane register feed the same voters, so placement pulls them
# together, where one particle could upset two copies and outvote the third.
# Each sequential cell of a lane (register, reset synchronizer stage, clock
# gate) therefore takes the nearest free site in a column of its own lane and
# is locked there. The lanes take the columns in turn, and the gaps between
# columns hold only logic, so two copies are never closer than the gap.
# Columns rather than a region for each lane, because every register feeds a
# voter in all three lanes: regions sent every voter input across a region
# and overflowed Metal3, while columns keep the copies of a bit within one
# pitch and give each lane the same reach to all three SRAMs' pin rows.
set block [ord::get_db_block]
set column_width [ord::microns_to_dbu $::env(LANE_COLUMN_WIDTH)]
set column_gap [ord::microns_to_dbu $::env(LANE_COLUMN_GAP)]
set column_step [expr {$column_width + $column_gap}]
set column_pitch [expr {3 * $column_step}]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
puts [format "lane columns %.1f um wide with %.1f um gaps, %.1f um apart in a lane" \
    $::env(LANE_COLUMN_WIDTH) $::env(LANE_COLUMN_GAP) [ord::dbu_to_microns $column_pitch]]

# ROWS
# Rows beside the SRAMs are cut at their halos, so each piece of a row keeps
# its own span. occupied(PIECE) lists the spans taken in it so far.
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_pieces [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set row_pieces [lsort -integer -index 0 $row_pieces]
set site_width [lindex $row_pieces 0 3]
for {set piece 0} {$piece < [llength $row_pieces]} {incr piece} {
    set occupied($piece) {}
}

# Sites of cells locked before, the spare cells, are taken.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    for {set piece 0} {$piece < [llength $row_pieces]} {incr piece} {
        lassign [lindex $row_pieces $piece] row_y row_left row_right
        if {$row_y != [$box yMin] || [$box xMax] <= $row_left || [$box xMin] >= $row_right} continue
        lappend occupied($piece) [list [$box xMin] [$box xMax]]
    }
}

# NEAREST FREE SITE
# Moves a cell to the free site nearest to its place within any of the given
# spans {left right}, and locks it there. One site is kept free to the right
# of the cell, so that repair can size a register up in place without
# leaving its column. Returns the distance moved.
proc lock_at_nearest_free_site {inst spans} {
    global row_pieces occupied site_width
    set box [$inst getBBox]
    set width [$box dx]
    set x [$box xMin]
    set y [$box yMin]
    set middle [lsearch -integer -sorted -bisect -index 0 $row_pieces $y]
    set best {}
    foreach span $spans {
        lassign $span left right
        # rows outward from the cell's own, until none can do better
        for {set step 0} {$step < [llength $row_pieces]} {incr step} {
            set nearer 0
            foreach piece [list [expr {$middle - $step}] [expr {$middle + $step + 1}]] {
                if {$piece < 0 || $piece >= [llength $row_pieces]} continue
                lassign [lindex $row_pieces $piece] row_y row_left row_right
                if {$best ne {} && abs($row_y - $y) >= [lindex $best 0]} continue
                set nearer 1
                set low [expr {max($left, $row_left)}]
                set high [expr {min($right, $row_right) - $width - $site_width}]
                set low [expr {$row_left + (($low - $row_left + $site_width - 1) / $site_width) * $site_width}]
                set high [expr {$row_left + (($high - $row_left) / $site_width) * $site_width}]
                set candidates [list [expr {$row_left + (($x - $row_left) / $site_width) * $site_width}] $low $high]
                foreach taken $occupied($piece) {
                    lappend candidates [lindex $taken 1] [expr {[lindex $taken 0] - $width - $site_width}]
                }
                foreach candidate $candidates {
                    if {$candidate < $low || $candidate > $high} continue
                    set cost [expr {abs($candidate - $x) + abs($row_y - $y)}]
                    if {$best ne {} && $cost >= [lindex $best 0]} continue
                    set free 1
                    foreach taken $occupied($piece) {
                        if {$candidate < [lindex $taken 1] && [lindex $taken 0] < $candidate + $width + $site_width} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set best [list $cost $candidate $row_y $piece]
                    }
                }
            }
            if {!$nearer && $best ne {}} break
        }
    }
    if {$best eq {}} {
        error "no free site for [$inst getName]"
    }
    lassign $best cost new_x new_y piece
    lappend occupied($piece) [list $new_x [expr {$new_x + $width + $site_width}]]
    $inst setOrient [lindex $row_pieces $piece 4]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus LOCKED
    return [ord::dbu_to_microns $cost]
}

# SEQUENTIAL CELLS OF EACH LANE
# Cells that already lie in a column of their lane take their sites first,
# then the others by how far they have to move.
set ordered {}
foreach lane {0 1 2} {
    set cells [get_cells -filter "is_sequential == 1" "g_lane\\\[$lane\\\].u_lane.*"]
    puts "lane $lane: [llength $cells] sequential cells"
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        set box [$inst getBBox]
        set phase [expr {(([$box xMin] + [$box xMax]) / 2 - $core_left - $lane * $column_step) % $column_pitch}]
        set offset [expr {abs($phase - $column_width / 2)}]
        lappend ordered [list [expr {min($offset, $column_pitch - $offset)}] [$inst getName] $lane $inst]
    }
}
set ordered [lsort -integer -index 0 [lsort -index 1 $ordered]]

# COLUMNS
# Each cell may take the two columns of its lane on either side of it.
set moved 0.0
set farthest 0.0
foreach entry $ordered {
    lassign $entry offset name lane inst
    set box [$inst getBBox]
    set first [expr {int(floor(double([$box xMin] - $core_left - $lane * $column_step) / $column_pitch))}]
    set spans {}
    foreach column [list $first [expr {$first + 1}] [expr {$first - 1}] [expr {$first + 2}]] {
        set left [expr {$core_left + $column * $column_pitch + $lane * $column_step}]
        lappend spans [list [expr {max($left, $core_left)}] [expr {min($left + $column_width, $core_right)}]]
    }
    set distance [lock_at_nearest_free_site $inst $spans]
    set moved [expr {$moved + $distance}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "lane columns: %d cells locked, moved %.1f um on average and %.1f um at most" \
    [llength $ordered] [expr {$moved / [llength $ordered]}] $farthest]

# LOGIC AROUND THE COLUMNS
# Logic is placed again around the locked cells, so that voters and the
# logic between registers follow the copies they serve.
global_placement -incremental -timing_driven -density $::env(BANK_PLACE_DENSITY)

# WRITE-DATA BUFFERS
# The write-data nets of each SRAM (B_DIN) start at logic in the band, and
# many run a long way along the SRAM's pin edge on Metal3 to their pins. The
# SRAM's pin allows little antenna area and no diode fits behind the halo,
# so the flow's antenna repair cannot keep its margin on them: without these
# buffers the worst reached 175 to 181 of the limit of 200 on Metal3. Each
# write-data pin whose driver lies farther than the reach gets a buffer on
# the nearest free site beside the SRAM's pin edge, which leaves a short wire
# on the pin and moves the long one onto a gate that a diode can protect.
# The buffers are locked there and kept from repair.
set halo [ord::microns_to_dbu $::env(BANK_SRAM_HALO)]
set reach [ord::microns_to_dbu $::env(WRITE_DATA_REACH)]
set write_buffers {}
foreach sram [get_cells -filter "ref_name == $::env(SRAM)" *] {
    set sram_box [[$block findInst [get_full_name $sram]] getBBox]
    regexp {lane[^0-9]*([0-9]+)} [get_full_name $sram] -> lane
    foreach pin [get_pins -of_objects $sram -filter "lib_pin_name =~ B_DIN*"] {
        set iterm [sta::sta_to_db_pin $pin]
        set driver {}
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq {}} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set driver_box [$driver getBBox]
        set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) +
                            abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)}]
        if {$distance <= $reach} continue
        if {$pin_y > ([$sram_box yMin] + [$sram_box yMax]) / 2} {
            set buffer_y [expr {[$sram_box yMax] + $halo}]
        } else {
            set buffer_y [expr {[$sram_box yMin] - $halo}]
        }
        regexp {\[([0-9]+)\]} [get_property $pin lib_pin_name] -> bit
        set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin \
            -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $buffer_y]] \
            -buffer_name lane${lane}_write_data${bit}_buffer -net_name lane${lane}_write_data${bit}]
        set inst [sta::sta_to_db_inst $buffer]
        lock_at_nearest_free_site $inst [list [list $core_left $core_right]]
        lappend write_buffers $buffer
    }
}
set_dont_touch $write_buffers
puts "write-data buffers: [llength $write_buffers]"
