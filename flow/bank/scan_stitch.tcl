source flow/common/load_stage.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_4]

# SCAN FLOPS BY PLACE
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
    error "no scan flip-flops to stitch"
}

# CHAINS
# The flops are cut into equal columns by x, one column a chain. Each chain
# runs down the west half of its column and back up the east half in
# serpentine bands, so that it starts and ends near the north pins.
set chain_count $::env(BANK_SCAN_CHAINS)
set band [expr {int(20.0 * [$block getDbUnitsPerMicron])}]
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set column [lrange $by_x $first $last]
    set middle [expr {[llength $column] / 2}]
    set order {}
    foreach half [list [lrange $column 0 [expr {$middle - 1}]] [lrange $column $middle end]] direction {down up} {
        set keyed {}
        foreach flop $half {
            set row [expr {[lindex $flop 2] / $band}]
            if {$direction eq "down"} {
                set row [expr {-$row}]
            }
            set x [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
            lappend keyed [list $row $x [lindex $flop 0]]
        }
        foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
            lappend order [lindex $item 2]
        }
    }

    # A chain must not end on a synchronizer's first stage, whose capture
    # would then cross clocks, so the last other flop moves to the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $::env(SYNC_FIRST_STAGES) [[lindex $order $index] getName]]} break
    }
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains $order
}

# STITCHING
# The constant that drives a scan output in the netlist goes with the cells
# and nets that only it fed.
proc remove_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
        if {[llength $loads] || [llength [$net getBTerms]]} continue
        set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
        odb::dbNet_destroy $net
        foreach driver $drivers {
            remove_unloaded $driver
        }
    }
}

# Each chain runs from scan_in through every flop's Q to the next flop's
# scan data pin, and a buffer drives scan_out, whose tie cell is removed.
set report [open $::env(RESULTS)/reports/scan_chains.rpt w]
set chain 0
foreach order $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
            $q connect $previous
        }
    }

    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_unloaded $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    incr chain
}
close $report

# SCAN ENABLE TREE
# Every load of scan_en (flop enables, clock gate test pins and SRAM gating)
# hangs on a tree of buffers, each driving at most eight loads of one area.
proc split_by_place {sinks} {
    if {[llength $sinks] <= 8} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]]] [split_by_place [lrange $sorted $half end]]
}

set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$enable_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
    $iterm disconnect
}
foreach flop $flops {
    lappend sinks [list [[lindex $flop 0] findITerm SCE] [lindex $flop 1] [lindex $flop 2]]
}
set level 0
while {[llength $sinks] > 8} {
    set drivers {}
    set index 0
    foreach group [split_by_place $sinks] {
        set name "scan_enable_${level}_$index"
        set net [odb::dbNet_create $block "${name}_net"]
        set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach sink $group {
            [lindex $sink 0] connect $net
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan enable tree: level $level has $index buffers"
    set sinks $drivers
    incr level
}
foreach sink $sinks {
    [lindex $sink 0] connect $enable_net
}
puts "scan stitch: $flop_count flops in $chain_count chains of [lmap order $chains {llength $order}]"

# CHECKS
check_constraints

source flow/common/save_stage.tcl
