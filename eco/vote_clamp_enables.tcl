set ::clock_tree_built 1
source flow/common/load_stage.tcl

set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
set fanout_limit $::env(SPARE_TIE_FANOUT)

# LOOKUP
proc inst_by_prefix {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one cell named $prefix*, found [llength $found]"
    }
    return [lindex $found 0]
}

# A spare cell is free while every input but its clock and chain is still on
# its cluster's tie nets.
proc is_free {inst} {
    regexp {^(spare_.*)_[a-z0-9]+?[0-9]+$} [$inst getName] -> prefix
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {CLK SCD SCE}} continue
        if {![regexp "^${prefix}_(low|high)\[0-9\]+\$" [[$iterm getNet] getName]]} {
            return 0
        }
    }
    return 1
}

# The next free spare cell of a kind in a cluster.
proc take_spare {cluster kind} {
    for {set index 0} {1} {incr index} {
        set inst [$::block findInst spare_${cluster}_${kind}$index]
        if {$inst eq "NULL"} {
            error "cluster $cluster has no free $kind left"
        }
        if {[is_free $inst]} {
            $inst setDoNotTouch 0
            return $inst
        }
    }
}

# Gap between two cells' outlines, in um.
proc gap {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    set across [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
    set up [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
    return [expr {hypot([ord::dbu_to_microns $across], [ord::dbu_to_microns $up])}]
}

# Two free spare flops of the given clusters that stand farthest from a
# register and from each other, no nearer than the copies' least spacing.
proc copy_flops {register clusters} {
    set flops {}
    foreach cluster $clusters {
        foreach inst [$::block getInsts] {
            if {[string match spare_${cluster}_flop* [$inst getName]] && [is_free $inst]} {
                lappend flops $inst
            }
        }
    }
    set best {}
    foreach first $flops {
        foreach second $flops {
            if {[$first getId] >= [$second getId]} continue
            set spacing [expr {min([gap $register $first], [gap $register $second], [gap $first $second])}]
            if {$best eq {} || $spacing > [lindex $best 0]} {
                set best [list $spacing $first $second]
            }
        }
    }
    if {$best eq {} || [lindex $best 0] < $::env(COPY_MIN_SPACING)} {
        error "no two free spare flops stand $::env(COPY_MIN_SPACING) um from [$register getName] and each other"
    }
    return $best
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend ::touched $old
    }
    $iterm disconnect
    $net setDoNotTouch 0
    $iterm connect $net
    lappend ::touched $net
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The loads of a register's output outside the scan chain. A scan data pin
# belongs to the chain. A buffer or delay cell is followed, since repair can
# share one buffer between the chain and the logic, and the buffer then stays
# on the register for the chain while the logic behind it moves to the vote.
proc functional_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD"} continue
        if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} {
            set output [[[$iterm getInst] findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[functional_loads $output]
            }
            continue
        }
        lappend found $iterm
    }
    return $found
}

# The first cell behind a net that is no buffer, so that two leaves of one
# buffer tree are known as one signal.
proc tree_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# A leaf of the same reset tree with room for one more load, nearest to a
# cell.
proc reset_leaf {reset_net inst} {
    set root [tree_root $reset_net]
    set box [$inst getBBox]
    set best {}
    foreach net [$::block getNets] {
        if {[loads $net] >= $::fanout_limit} continue
        set reaches 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
                set reaches 1
                break
            }
        }
        if {!$reaches || [tree_root $net] ne $root} continue
        set wire [$net getTermBBox]
        if {$wire eq "NULL"} continue
        set distance [expr {abs(([$wire xMin] + [$wire xMax]) / 2 - [$box xMin]) + abs(([$wire yMin] + [$wire yMax]) / 2 - [$box yMin])}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq {}} {
        error "no leaf of [$reset_net getName]'s reset tree has room for [$inst getName]"
    }
    return [lindex $best 1]
}

# ROUTING OF THE CHANGE
# Fill stays, since no cell is added or moved. The incremental global route
# follows every connection that changes from here on.
global_route -start_incremental
set touched {}
set copies [open $reports/eco_copies.txt w]

# VOTED CLAMP ENABLES
# In each guard, iso_q and iso_ctl_q each gain two copies in spare flops of
# the clusters beside the guard, chosen to stand at least the copies' least
# spacing from the register and from each other. A copy takes the register's
# own D net and a leaf of its reset tree, so it holds the same value as the
# register, which synthesis keeps inverted in a flop that resets to 0. Three
# spare gates vote the three outputs, and the vote takes the register's place
# on every load outside the scan chain, behind any buffer that the chain
# shares. Each register keeps its chain, so the chains and the clock tree are
# as before.
foreach bank {0 1 2 3} {
    set clusters [list guard${bank}_a guard${bank}_b guard${bank}_c]
    foreach register {iso_q iso_ctl_q} {
        set original [inst_by_prefix "g_south\[$bank\].u_guard.${register}\$"]
        if {[$original findITerm RESET_B] eq "NULL" || [$original findITerm SET_B] ne "NULL"} {
            error "[$original getName] is not a flop with a reset to 0 alone"
        }
        set d_net [[$original findITerm D] getNet]
        set reset_net [[$original findITerm RESET_B] getNet]
        set q_net [[$original findITerm Q] getNet]
        set name [regsub -all {[^A-Za-z0-9]+} "g_south_${bank}_u_guard_${register}" _]
        puts $copies "$bank $register 0 [string map {\\ {}} [$original getName]]"

        # COPIES
        lassign [copy_flops $original $clusters] spacing first_flop second_flop
        set outputs [list $q_net]
        set copy 1
        foreach flop [list $first_flop $second_flop] {
            $flop setDoNotTouch 0
            reconnect $flop D $d_net
            reconnect $flop RESET_B [reset_leaf $reset_net $flop]
            lappend outputs [[$flop findITerm Q] getNet]
            puts $copies "$bank $register $copy [$flop getName]"
            incr copy
        }
        if {[loads $d_net] > $fanout_limit} {
            error "[$d_net getName] drives [loads $d_net] inputs"
        }
        lassign $outputs q0 q1 q2

        # VOTE
        # y = ab + c(a + b), as nand2(nand2(a, b), o21ai(a, b, c)), from the
        # cluster of the first copy
        regexp {^spare_(.*)_flop[0-9]+$} [$first_flop getName] -> cluster
        set functional [functional_loads $q0]
        if {![llength $functional]} {
            error "[$original getName] drives nothing outside the scan chain"
        }
        set both [odb::dbNet_create $block ${name}_vote_both]
        set either [odb::dbNet_create $block ${name}_vote_either]
        set voted [odb::dbNet_create $block ${name}_voted]
        set first [take_spare $cluster nand2]
        reconnect $first A $q0
        reconnect $first B $q1
        [$first findITerm Y] connect $both
        set second [take_spare $cluster o21ai]
        reconnect $second A1 $q0
        reconnect $second A2 $q1
        reconnect $second B1 $q2
        [$second findITerm Y] connect $either
        set last [take_spare $cluster nand2]
        reconnect $last A $both
        reconnect $last B $either
        [$last findITerm Y] connect $voted
        foreach iterm $functional {
            lappend touched [$iterm getNet]
            $iterm disconnect
            $iterm connect $voted
        }
        lappend touched $q0 $q1 $q2 $both $either $voted
        puts [format "bank %d %s: copies %s and %s, %.2f um apart at the least, vote on %d loads" $bank $register \
            [$first_flop getName] [$second_flop getName] $spacing [llength $functional]]
    }
}
close $copies

# ROUTES
# The wires of every net whose pins changed are removed, so that the router
# routes them again from their new pins.
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets to route again: [llength $touched]"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
global_connect

# CHECKS
check_placement -verbose
check_supplies
set drc_count 0
if {[file exists $reports/eco_route_drc.rpt]} {
    set file [open $reports/eco_route_drc.rpt]
    set drc_count [regexp -all -line {^violation type:} [read $file]]
    close $file
}
set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco route: $drc_count router violations, $antenna_count antenna violations"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
source flow/common/save_stage.tcl
set file [open $reports/eco_nets.txt w]
puts $file [join [lmap net $touched {$net getName}] "\n"]
close $file

# NETLIST FOR HAND-OFF
file mkdir $::env(TOP_VIEWS)
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $::env(TOP_VIEWS)/l2t_top.v

# TIMING ON EXTRACTED WIRES
source flow/common/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $reports/eco.spef
foreach corner $::env(LIBRARY_CORNERS) {
    read_spef -corner $corner $reports/eco.spef
}
foreach corner $::env(LIBRARY_CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/eco_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
with_output_to_variable summary {
    puts "router violations $drc_count"
    puts "antenna violations $antenna_count"
    puts "nets routed again [llength $touched]"
    foreach corner $::env(LIBRARY_CORNERS) {
        puts [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    report_design_area
}
puts $summary
set file [open $reports/eco_summary.rpt w]
puts $file $summary
close $file

# Last, so that a failing route still leaves the layout and reports to read.
if {$drc_count || $antenna_count} {
    error "the ECO left $drc_count router violations and $antenna_count antenna violations"
}
puts "CHECK PASS eco: no router violation, no antenna violation"
