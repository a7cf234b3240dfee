source flow/common/load_stage.tcl

# SUPPLY NETS
# The top's cells are on VDD. Inside a bank the rails are VDD and VSS, and the
# top ties the banks' VDD pins to the switched rail VDD_TAG. The first rule
# that matches a pin wins.
add_global_connection -net VDD_TAG -power -inst_pattern {^u_bank[0-9]+$} -pin_pattern {^VDD$}
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TAG

# BANDS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set bank_y0 $core_y1
set bank_y1 $core_y0
set bank_masters {}
set bank_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend bank_masters [[$inst getMaster] getName]
    set box [$inst getBBox]
    lappend bank_spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    set bank_y0 [expr {min($bank_y0, [ord::dbu_to_microns [$box yMin]])}]
    set bank_y1 [expr {max($bank_y1, [ord::dbu_to_microns [$box yMax]])}]
}
set bank_spans [lsort -real -index 0 $bank_spans]

# CORE GRID
# Cell rails on Metal1 rise straight to TopMetal1 straps in the strips and
# the west end. Metal5 stays free for the crossbar. The TopMetal2 straps are
# the block's supply pins, where the chip's grid joins it.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET) -nets {VDD VSS}

# TopMetal2 straps run along the die. Over the bank row they repeat VDD_TAG,
# VSS and VDD about every 90 um. VDD crosses the row too, because the west end's
# TopMetal1 straps meet no other VDD strap between the north and south strips.
set strap_width 10.0
set row_count [expr {round(($bank_y1 - $bank_y0) / 90.0)}]
set row_pitch [expr {floor(($bank_y1 - $bank_y0 - 12.0 - 60.0 - $strap_width) / ($row_count - 1) * 100) / 100}]
set row_first [expr {$bank_y0 + 6.0 - $core_y0}]
foreach net {VDD_TAG VSS VDD} shift {0 30 60} {
    add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -pitch $row_pitch \
        -offset [expr {$row_first + $shift}] -number_of_straps $row_count -nets $net
}

# CHANNEL STRAPS
# Over the banks TopMetal1 is the banks' own, so without these the south
# strip's VDD reaches the north strip's taps only through the west end, and
# its east end dropped 1.1%. A VDD strap of TopMetal1 runs the core's full
# height in each channel between banks and in the gap east of the last bank,
# and joins every VDD strap of TopMetal2 that it crosses. VSS has taps beside
# the bank row's and needs none. pdngen cuts a core strap that comes within
# about 3 um of a bank or of another strap, so each keeps 3.5 um.
set channel_width 7.0
set channel_clearance 3.5
set channel_gaps {}
foreach left [lrange $bank_spans 0 end-1] right [lrange $bank_spans 1 end] {
    lappend channel_gaps [list [lindex $left 1] [lindex $right 0]]
}
set gap_first [lindex $channel_gaps 0]
set gap_width [expr {[lindex $gap_first 1] - [lindex $gap_first 0]}]
set gap_pitch [expr {[lindex $channel_gaps 1 0] - [lindex $gap_first 0]}]
for {set index 0} {$index < [llength $channel_gaps]} {incr index} {
    set gap [lindex $channel_gaps $index]
    set expected [expr {[lindex $gap_first 0] + $index * $gap_pitch}]
    if {abs([lindex $gap 0] - $expected) > 0.01 || abs([lindex $gap 1] - [lindex $gap 0] - $gap_width) > 0.01} {
        error "channel $gap is not on the bank row's pitch of $gap_pitch um and width of $gap_width um"
    }
}
set strap_margin [expr {($gap_width - $channel_width) / 2}]
set east_gap [expr {$core_x1 - [lindex $bank_spans end 1]}]
if {$strap_margin < $channel_clearance || $east_gap < 2 * $channel_clearance + $channel_width} {
    error "a strap of $channel_width um does not fit channels of $gap_width um and an east gap of $east_gap um"
}

# pdngen places a strap's centre line at the offset
set channel_offset [expr {[lindex $gap_first 0] + $gap_width / 2 - $core_x0}]
add_pdn_stripe -grid top -layer TopMetal1 -width $channel_width -pitch $gap_pitch \
    -offset $channel_offset -number_of_straps [llength $channel_gaps] -nets {VDD}
# The east gap is narrower than a channel, so its strap keeps the clearance
# from the bank and leaves the rest of the gap to the strips' straps.
set east_offset [expr {[lindex $bank_spans end 1] + $channel_clearance + $channel_width / 2 - $core_x0}]
add_pdn_stripe -grid top -layer TopMetal1 -width $channel_width -pitch $gap_pitch \
    -offset $east_offset -number_of_straps 1 -nets {VDD}

# The north strip holds two VDD and VSS pairs, the south strip one.
set north_first [expr {$bank_y1 + 8.0 - $core_y0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing 20.0 -pitch 60.0 \
    -offset $north_first -number_of_straps 2 -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing 12.0 -pitch 60.0 \
    -offset 8.0 -number_of_straps 1 -nets {VDD VSS}

# The via stacks from the rails to TopMetal1 cross the crossbar's Metal3
# and Metal5 tracks in the strips, so their metal there is kept to the
# minimum width and on the tracks.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -min_width_layers {Metal2 Metal3 Metal4 Metal5} \
    -ongrid {Metal3 Metal5}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# BANK GRIDS
# A bank's supply pins are its TopMetal1 straps, which join the VDD_TAG and
# VSS straps above them.
define_pdn_grid -macro -name bank -cells [lsort -unique $bank_masters] -voltage_domains CORE
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}

pdngen

# CHECKS
# pdngen drops a strap that meets another without a message, so the channel
# straps are counted.
set full_height [expr {$core_y1 - $core_y0 - 10.0}]
set channel_straps 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {abs([ord::dbu_to_microns [$box getDX]] - $channel_width) > 0.01} continue
        if {[ord::dbu_to_microns [$box getDY]] < $full_height} continue
        incr channel_straps
    }
}
if {$channel_straps != [llength $channel_gaps] + 1} {
    error "[expr {[llength $channel_gaps] + 1}] VDD channel straps expected, $channel_straps found"
}
puts "CHECK PASS $channel_straps VDD straps cross the bank row"
check_supplies
foreach net {VDD VDD_TAG VSS} {
    check_power_grid -net $net
}
puts "CHECK PASS supply grids VDD, VDD_TAG and VSS"

source flow/common/save_stage.tcl
