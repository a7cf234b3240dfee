# SRAM READ CLOCKS
# The SRAM's read takes most of a cycle, and its capture registers cannot be
# clocked later without taking the time from the S2 stage's forwarding loop.
# The read port's clock is therefore taken from higher up the tree, so that
# it arrives ahead of the lane's capture registers by the set advance. Each
# SRAM gets a buffer of its own near its clock pin, fed by the tree net whose
# driver's arrival, with the buffer's own delay, comes closest to that aim
# without falling short of it. Hold into the read port's
# inputs gains what setup loses there, and the write port stays on its
# leaf, since the bank's west inputs reach it.
set block [ord::get_db_block]
set advance $::env(SRAM_CLOCK_ADVANCE)
set clock_buffer $::env(SRAM_CLOCK_BUFFER)
set clock_pin $::env(SRAM_READ_CLOCK_PIN)
set buffer_delay $::env(SRAM_CLOCK_BUFFER_DELAY)
set clock_fanout $::env(CTS_CLUSTER_SIZE)
estimate_parasitics -placement

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Registers whose data pin an SRAM output reaches through buffers alone
proc capture_registers {sram} {
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    lappend nets [[$inst findITerm X] getNet]
                } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm CLK] ne ""} {
                    lappend registers $inst
                }
            }
        }
    }
    lsort -unique $registers
}

proc mean_clock_arrival {registers} {
    set total 0.0
    foreach inst $registers {
        set total [expr {$total + [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise]}]
    }
    expr {$total / [llength $registers]}
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

foreach sram $srams {
    set registers [capture_registers $sram]
    if {[llength $registers] == 0} {
        error "SRAM clocks: no capture register behind [$sram getName]"
    }
    set capture [mean_clock_arrival $registers]
    set aim [expr {$capture - $advance}]
    set read_clock [$sram findITerm $clock_pin]
    set leaf_net [$read_clock getNet]
    set before [get_property [sta::db_to_sta_pin $read_clock] arrival_max_rise]

    # Tree nets above the leaf, each with its driver's arrival. A net that
    # already carries the fanout limit takes no further load.
    set best {}
    set net $leaf_net
    while {1} {
        set driver [net_driver $net]
        if {$driver eq {}} break
        set driver_inst [$driver getInst]
        set input [$driver_inst findITerm A]
        if {$input eq "NULL" || $input eq ""} {
            set input [$driver_inst findITerm CLK]
        }
        if {$input eq "NULL" || $input eq "" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set net_driver_iterm [net_driver $net]
        set arrival [expr {$net_driver_iterm eq {} ? 0.0 : [get_property [sta::db_to_sta_pin $net_driver_iterm] arrival_max_rise]}]
        set loads [expr {[llength [$net getITerms]] - ($net_driver_iterm eq {} ? 0 : 1)}]
        if {$loads < $clock_fanout} {
            set early [expr {$arrival + $buffer_delay <= $aim}]
            set distance [expr {abs($arrival + $buffer_delay - $aim)}]
            if {$best eq {} || ($early && ![lindex $best 3]) || ($early == [lindex $best 3] && $distance < [lindex $best 1])} {
                set best [list $net $distance $arrival $early]
            }
        }
    }
    if {$best eq {}} {
        error "SRAM clocks: no tree net above [$sram getName] takes another load"
    }

    set tree_net [lindex $best 0]
    $read_clock disconnect
    $read_clock connect $tree_net

    # A leaf buffer that drove this pin alone would toggle with no load.
    if {[llength [$leaf_net getITerms]] == 1} {
        set idle [[net_driver $leaf_net] getInst]
        puts "SRAM clocks: [$idle getName] drove [$sram getName] $clock_pin alone and is removed"
        odb::dbInst_destroy $idle
        odb::dbNet_destroy $leaf_net
    }
    set box [$read_clock getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {[$box yMin] - 2000}]]]
    set name [string map {[ _ ] _ . _ \\ {}} [$sram getName]]_read_clock
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [sta::db_to_sta_pin $read_clock] \
        -location $location -buffer_name $name -net_name ${name}_net]
    puts [format "SRAM clocks: %s %s from %s (driver at %.3f ns), capture registers at %.3f ns, %s was at %.3f ns" \
        [$sram getName] $clock_pin [$tree_net getName] [lindex $best 2] $capture $clock_pin $before]
}

# The new buffers and the leaf nets that lost a load are placed and sized
# with the rest of the tree before timing repair.
estimate_parasitics -placement
foreach sram $srams {
    set registers [capture_registers $sram]
    set read_clock [$sram findITerm $clock_pin]
    puts [format "SRAM clocks: %s %s at %.3f ns, capture registers at %.3f ns" [$sram getName] $clock_pin \
        [get_property [sta::db_to_sta_pin $read_clock] arrival_max_rise] [mean_clock_arrival $registers]]
}
