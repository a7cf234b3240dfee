# CLOCK GROUP BALANCE
# The tree builder balances each net it is given on its own, so the groups
# behind the clock gates and behind each tap's register buffer reach their
# registers at different times: a gate's group came 0.5 ns after the
# ungated registers beside it, and a tap's groups up to 1.5 ns after
# another's. Each group's root therefore gets buffers behind it, one at a
# time, until the group's mean latency at the slow corner is within half a
# buffer of the latest group's, or of the banks' registers if those are
# later. The buffers are kept from repair.
set group_cell $::env(TOP_CLOCK_DELAY_CELL)
set group_most $::env(TOP_CLOCK_DELAY_MOST)
set group_corner [lindex $::env(LIBRARY_CORNERS) 0]

# Registers behind a group root, through buffers and inverters only
proc group_registers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst isBlock] || [string match sg13g2_*lgcp_* $master]} continue
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
                continue
            }
            lappend found [sta::db_to_sta_pin $iterm]
        }
    }
    return $found
}

# GROUPS
set roots {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master] && ![string match {g_domain_clock*} $name]} {
        dict set roots $name [[$inst findITerm GCLK] getNet]
    } elseif {[string match clk_registers_* $name]} {
        dict set roots $name [[$inst findITerm X] getNet]
    }
}

estimate_parasitics -placement
set latencies [dict get [::clock_arrival::sinks clk] $group_corner]
set groups {}
dict for {root net} $roots {
    set pins [group_registers $net]
    set sum 0.0
    set count 0
    foreach pin $pins {
        if {[dict exists $latencies $pin]} {
            set sum [expr {$sum + [dict get $latencies $pin]}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock groups: no register with a latency behind $root"
    }
    dict set groups $root [list $net [expr {$sum / $count}] $count [lindex $pins 0]]
}

# TARGET
set target 0.0
dict for {root group} $groups {
    set target [expr {max($target, [lindex $group 1])}]
}
set inside [bank_latency $::env(TOP_BANK_LATENCY) $group_corner]
foreach bank {0 1 2 3} {
    set target [expr {max($target, [clock_arrival [get_pins u_bank$bank/clk] $group_corner] + $inside)}]
}

# DELAY
# A group's first register stands for the group while buffers are added,
# since one buffer moves every register behind the root alike.
set report [open $::env(RESULTS)/reports/7_clock_groups.rpt w]
puts $report [format "target %.3f ns at %s" $target $group_corner]
set delay_cells {}
dict for {root group} $groups {
    lassign $group net mean count pin
    set offset [expr {$mean - [clock_arrival $pin $group_corner]}]
    set added 0
    set step 0.0
    while {$added < $group_most} {
        set now [expr {[clock_arrival $pin $group_corner] + $offset}]
        if {$now + $step / 2 >= $target} break
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [sta::db_to_sta_pin $iterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        lassign [$driver getLocation] x y
        set buffer [insert_buffer -buffer_cell $group_cell -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clk_delay -net_name clk_delay_net]
        lappend delay_cells [get_full_name $buffer]
        set net [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
        incr added
        set step [expr {[clock_arrival $pin $group_corner] + $offset - $now}]
    }
    set after [expr {[clock_arrival $pin $group_corner] + $offset}]
    puts $report [format "%-60s %4d registers  %.3f ns before  %2d buffers  %.3f ns after" \
        [string map {\\ {}} $root] $count $mean $added $after]
}
close $report
if {[llength $delay_cells]} {
    set_dont_touch [get_cells $delay_cells]
}
puts "clock groups: [dict size $groups] groups, [llength $delay_cells] delay buffers, target $target ns"
