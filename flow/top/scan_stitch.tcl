source flow/common/load_stage.tcl

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]

# SCAN FLOPS BY PLACE
# The banks' chains pass the top on their own pins, so only the top's scan
# flops are stitched here.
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
# The flops are cut into equal columns by x, one column a chain, so the first
# chains stay in the west end and the last runs along the strips. A tall
# column runs up its west half and down its east half, a wide one east along
# its south half and back west along its north half, each in serpentine
# bands 20 um wide, so that every chain starts and ends near the scan pins.
set chain_count $::env(TOP_SCAN_CHAINS)
set band [expr {int(20.0 * [$block getDbUnitsPerMicron])}]
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set column [lrange $by_x $first $last]
    set xs [lmap flop $column {lindex $flop 1}]
    set ys [lmap flop $column {lindex $flop 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # along: the index that the chain travels, across: the one that it crosses
    if {$tall >= $wide} {
        set along 2
        set across 1
    } else {
        set along 1
        set across 2
    }
    set sorted [lsort -integer -index $across $column]
    set middle [expr {[llength $sorted] / 2}]
    set order {}
    foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] direction {out back} {
        set keyed {}
        foreach flop $half {
            set step [expr {[lindex $flop $along] / $band}]
            if {$direction eq "back"} {
                set step [expr {-$step}]
            }
            set position [expr {$step % 2 ? -[lindex $flop $across] : [lindex $flop $across]}]
            lappend keyed [list $step $position [lindex $flop 0]]
        }
        foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
            lappend order [lindex $item 2]
        }
    }

    # A chain must not end on a synchronizer's first stage, whose capture
    # would then cross clocks, so such a flop moves one place up the chain.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $::env(SYNC_FIRST_STAGES) [[lindex $order $end] getName]]} {
        set order [lreplace $order [expr {$end - 1}] $end [lindex $order $end] [lindex $order [expr {$end - 1}]]]
        incr end -1
    }
    if {[string match $::env(SYNC_FIRST_STAGES) [[lindex $order end] getName]]} {
        error "chain $chain can only end on a synchronizer's first stage"
    }
    lappend chains $order
}

# STITCHING
# Each top scan output leaves through a kit AND gate that holds it at 0
# outside test mode. The netlist ties the gate's chain-end pin (A) to a
# constant, and the chain's last flop takes the constant's place. The port
# buffer, if any, stays between the gate and the port.
proc scan_out_gate {port_net} {
    set net $port_net
    for {set hop 0} {$hop < 3} {incr hop} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match "*u_gate.u_cell" [$driver getName]]} {
            return $driver
        }
        if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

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

proc drop_constant {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach driver $drivers {
        remove_unloaded $driver
    }
}

# Each chain runs from its scan_in bit through every flop's Q to the next
# flop's scan data pin, and a buffer drives its scan_out bit. Every scan
# enable pin hangs on scan_en, which repair buffers later.
set enable_net [[$block findBTerm scan_en] getNet]
set report [open $::env(RESULTS)/reports/scan_chains.rpt w]
set chain 0
foreach order $chains {
    set bit [expr {$::env(TOP_SCAN_FIRST_BIT) + $chain}]
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$bit"]
        [$block findBTerm "scan_in\[$bit\]"] connect $previous
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable_net
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
            $q connect $previous
        }
    }

    set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set gate [scan_out_gate $port_net]
    if {$gate eq ""} {
        error "scan_out\[$bit\] is not driven through a scan output gate"
    }
    set chain_end [$gate findITerm A]
    set constant [$chain_end getNet]
    $chain_end disconnect
    $chain_end connect $previous
    if {$constant ne "NULL"} {
        drop_constant $constant
    }

    # The port gets a buffer of its own once it switches, as every other
    # port got one before placement.
    set gate_output [$gate findITerm X]
    if {[$gate_output getNet] eq $port_net} {
        set gate_net [odb::dbNet_create $block "scan_out_gate_$bit"]
        $gate_output disconnect
        $gate_output connect $gate_net
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm X] connect $port_net
        lassign [$gate getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    $gate setDoNotTouch 1

    puts $report "chain $chain on scan_in\[$bit\] and scan_out\[$bit\]: length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName] through [$gate getName]"
    incr chain
}
close $report
puts "scan stitch: $flop_count flops in $chain_count chains of [lmap order $chains {llength $order}]"

source flow/common/save_stage.tcl
