set output $::env(FLAT_OUTPUT)

# LIBRARIES AND LAYERS
read_lef $::env(TECH_LEF)
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}

foreach liberty $::env(FLAT_LIBS) {
    read_liberty $liberty
}

# FLAT NETLIST
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier l2t_top

# PARASITICS
# The top's wires end at the bank pins, and each bank's SPEF holds the wires
# inside its instance.
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach bank $banks {
    set count [llength [get_cells -quiet $bank/*]]
    if {$count == 0} {
        error "no cells found under $bank"
    }
    puts "$bank: $count cells"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# CONSTRAINTS
# The SDC counts its port budgets from the mean clock arrival of the built
# trees. Its output loads are set after the first SPEF read, so the top's
# SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)

# REPORT
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report [open $output w]
puts $report "FLAT TIMING $mode $corner"
puts $report "netlists: $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST)"
puts $report "parasitics: $::env(FLAT_TOP_SPEF), $::env(FLAT_BANK_SPEF) at [join $banks {, }]"
puts $report "constraints: $::env(FLAT_SDC)"
puts $report ""
puts $report "PARASITIC ANNOTATION"
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
puts $report $annotation

# An unannotated driver counts only where its net has a load; the SRAMs'
# port B data outputs are left open. A name that is not found counts too.
set loaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        incr loaded
        puts $report "unannotated and not found: $name"
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
        incr loaded
        puts $report "loaded and unannotated: [get_full_name $pin]"
    }
}
puts $report "ANNOTATION loaded unannotated drivers $loaded"
puts $report "SETUP PATHS"
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $output
set report [open $output a]
puts $report "HOLD PATHS"
close $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $output

# NAMED PATHS
# The guards' paths across the die, each bank's found by name. An entry gives
# the modes that time it, its start registers, the pins it passes and its end
# pins, and with no end pins it ends at any register. The isolated mode holds
# both clamp enables at 1, which blocks the loss flag's paths and the clamped
# walk_ready, and in test mode the lanes' reset synchronizers are bypassed. A
# pattern that matches nothing, or a path missing where its mode times it, is
# a failure.
set named_paths {
    loss_to_blanking {func scan_shift} {g_south[BANK].u_guard.loss_flag*}
        {g_south[BANK].u_guard.u_tag_iso_buffer.u_cell/X g_south[BANK].u_guard.u_tag_iso_ctl_buffer.u_cell/X} {}
    sequencer_to_enables {func func_iso scan_shift} {u_power_seq.*} {}
        {g_south[BANK].u_guard.iso_q*/D g_south[BANK].u_guard.iso_ctl_q*/D}
    reset_sync_to_guard {func} {u_bankBANK/*u_reset_sync.stage2*} {} {g_south[BANK].u_guard.walk_ready_q*/D}
    guard_to_walker {func func_iso scan_shift} {g_south[BANK].u_guard.walk_ready_q*} {} {u_walker.*/D}
}

# Every pattern must match, and a pattern may match several objects.
proc named_objects {kind patterns bank} {
    set objects {}
    set unmatched {}
    foreach pattern [string map [list BANK $bank] $patterns] {
        set found [get_$kind -quiet $pattern]
        if {$found eq ""} {
            lappend unmatched $pattern
        }
        set objects [concat $objects $found]
    }
    return [list $objects $unmatched]
}

set report [open $output a]
puts $report ""
puts $report "NAMED PATHS"
set registers [all_registers -data_pins]
set total 0
set figures 0
set untimed 0
set failed 0
foreach {name modes from_patterns through_patterns to_patterns} $named_paths {
    for {set bank 0} {$bank < [llength $banks]} {incr bank} {
        set label "NAMED $name bank $bank"
        set arguments {}
        set unmatched {}
        foreach {option kind patterns} [list -from cells $from_patterns -through pins $through_patterns -to pins $to_patterns] {
            if {$patterns eq ""} continue
            lassign [named_objects $kind $patterns $bank] objects missing
            lappend arguments $option $objects
            set unmatched [concat $unmatched $missing]
        }
        if {$to_patterns eq ""} {
            lappend arguments -to $registers
        }

        foreach check {setup hold} delay {max min} {
            incr total
            if {[llength $unmatched]} {
                puts $report "$label $check FAIL nothing matches [join $unmatched {, }]"
                incr failed
                continue
            }
            set ends [find_timing_paths {*}$arguments -path_delay $delay]
            if {![llength $ends]} {
                if {$mode in $modes} {
                    puts $report "$label $check FAIL no path"
                    incr failed
                } else {
                    puts $report "$label $check untimed in $mode"
                    incr untimed
                }
                continue
            }
            set worst [lindex $ends 0]
            foreach end $ends {
                if {[get_property $end slack] < [get_property $worst slack]} {
                    set worst $end
                }
            }
            puts $report [format "%s %s slack %+.3f from %s to %s" $label $check [get_property $worst slack] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            incr figures
            with_output_to_variable text {
                report_checks {*}$arguments -path_delay $delay -fields {slew capacitance fanout} -digits 3
            }
            puts $report $text
        }
    }
}
puts $report "NAMED TOTAL $total figures $figures untimed $untimed failed $failed"

set setup [worst_slack -max]
set hold [worst_slack -min]
puts $report ""
puts $report [format "SUMMARY %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $mode $corner \
    $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
close $report
