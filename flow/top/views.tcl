set corner $::env(LIBRARY_CORNERS)
set views $::env(TOP_VIEWS)
set view_name l2t_top_$corner
set spef $views/l2t_top_view_$corner.spef
source flow/common/timing_view.tcl

# The hand-off SPEF comes from sign-off's own extraction
file delete $spef
if {$corner ne "slow"} {
    exit
}

# SUPPLY PINS AT THE TAPS
# The chip grid feeds each rail at its TopMetal2 taps, so each supply port of
# the abstract is a strap-wide square at each of its taps, in place of the
# whole straps.
set block [ord::get_db_block]
set tap_layer [[ord::get_db_tech] findLayer TopMetal2]
set channel [open $::env(TOP_POWER_SOURCES)]
set sources [read $channel]
close $channel
foreach net_name {VDD VDD_TAG VSS} {
    if {![regexp "sources.$net_name = \\\[(\[^\\n\]*)\\\]\n" $sources -> list]} {
        error "no taps of $net_name in $::env(TOP_POWER_SOURCES)"
    }
    set taps [regexp -all -inline {\["TopMetal2", ([0-9.]+), ([0-9.]+)\]} $list]
    if {[llength $taps] == 0} {
        error "no TopMetal2 taps of $net_name"
    }
    set bterm [$block findBTerm $net_name]
    set half [expr {[ord::microns_to_dbu $::env(TOP_TAP_SIZE)] / 2}]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach {- x y} $taps {
        set bpin [odb::dbBPin_create $bterm]
        set x [ord::microns_to_dbu $x]
        set y [ord::microns_to_dbu $y]
        odb::dbBox_create $bpin $tap_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        $bpin setPlacementStatus FIRM
    }
    puts "$net_name: [expr {[llength $taps] / 3}] taps"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/l2t_top.lef
