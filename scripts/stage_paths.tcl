set output $::env(STAGE_OUTPUT)
set level $::env(STAGE_LEVEL)

# LIBRARIES AND LAYERS
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach liberty $::env(STAGE_LIBS) {
    read_liberty $liberty
}

# ROUTED LEVEL
# The SDC counts its port budgets from the mean clock arrival of the built
# tree, so the parasitics come first, and they are read again after the SDC
# has set the output loads. The SDC takes the period from CLOCK_PERIOD.
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

# PATH CLASSES
# Name, start patterns and end patterns of each class, of which the worst
# setup path is reported. A pattern names cells, pins or ports, and "any"
# leaves that side open.
set lane {g_lane[*].u_lane}
set bank_classes [list \
    sram_read     [list $lane.u_sram.u_mem]                         [list $lane.read_word*/D] \
    s2_loop       [list $lane.u_s3.q*]                              [list $lane.u_s3.q*/D] \
    s2_stage      [list $lane.u_s2.q*]                              [list $lane.u_s3.q*/D] \
    read_vote     [list $lane.read_word*]                           [list $lane.u_s3.q*/D] \
    s2_control    [list $lane.u_s2.q* $lane.u_s3.q* $lane.read_word*] [list $lane.control_q*/D] \
    s2_reload     [list $lane.u_s2.q*]                              [list $lane.u_s2.q*/D] \
    into_s2       any                                               [list $lane.u_s2.q*/D] \
    sram_write    any                                               [list $lane.u_sram.u_mem/B_*] \
    reset_release [list $lane.u_reset_sync.stage2*]                 any \
    walker_in     [list walk_*]                                     any \
    control_in    [list inj_* tag_wr_hold stat_clear]               any \
    west_out      any                                               [list snp_rsp_* walk_ready stat_*] \
]
set top_classes {
    grant_loop   {g_core[*].u_core_port.*}       {g_core[*].u_core_port.head_*/D}
    arbiter_in   {g_core[*].u_core_port.*}       {g_crossbar[*].u_arbiter.*/D}
    result_loop  {g_crossbar[*].u_result_fifo.*} {g_crossbar[*].u_result_fifo.*/D g_core[*].u_core_port.out_*/D}
    guard_fifo   {g_south[*].u_guard.*}          {g_crossbar[*].u_result_fifo.*/D}
    snoop_bank3  {u_bank3}                       {u_snoop_unit.g_response[3].*/D}
    steer_bank3  {u_snoop_unit.*}                {u_bank3/snp_*}
    config_bank3 {u_config.*}                    {u_bank3/inj_* u_bank3/stat_clear u_bank3/tag_wr_hold}
    core_in      {core*_req_*}                   any
    core_out     any                             {core*_rsp_* core*_req_ready}
    snoop_in     {snoop_req_valid snoop_req_data*} any
    snoop_out    any                             {snoop_rsp_* snoop_req_ready}
    darray_out   any                             {darray*_cmd_*}
    power_ack    any                             {tag_pwr_off_ack}
    scan_in      {scan_in*}                      any
}
set classes [set ${level}_classes]

proc ns {seconds} {
    expr {$seconds * 1e9}
}

# Every pattern must match pins, cells or ports.
proc objects {patterns} {
    set found {}
    foreach pattern $patterns {
        set objects [get_pins -quiet $pattern]
        if {$objects eq ""} {
            set objects [get_cells -quiet $pattern]
        }
        if {$objects eq ""} {
            set objects [get_ports -quiet $pattern]
        }
        if {$objects eq ""} {
            error "stage paths: nothing matches $pattern"
        }
        set found [concat $found $objects]
    }
    return $found
}

# The launch clock pin is the one ahead of the startpoint on the path. An
# input port has none, since its delay counts from the reference register.
proc launch {end} {
    set pins [[$end path] pins]
    set start [get_full_name [$end startpoint]]
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        if {[get_full_name [lindex $pins $index]] eq $start} {
            set clock_pin [lindex $pins [expr {$index + 1}]]
            return [list [get_full_name $clock_pin] [format %8.3f [get_property $clock_pin arrival_max_rise]]]
        }
    }
    return [list $start [format %8s -]]
}

set report [open $output w]
puts $report "STAGE PATHS $level, period $::env(CLOCK_PERIOD) ns, setup at the loaded corner"
puts $report "database: $::env(STAGE_DB)"
puts $report "parasitics: $::env(STAGE_SPEF)"
puts $report "libraries: $::env(STAGE_LIBS)"
puts $report ""
puts $report [format "%-13s %8s %8s %8s %8s %8s %8s %8s  %s" class slack arrival launch capture margin \
    uncert crpr "start -> end"]
set details {}
foreach {name from to} $classes {
    set arguments {}
    if {$from ne "any"} {
        lappend arguments -from [objects $from]
    }
    if {$to ne "any"} {
        lappend arguments -to [objects $to]
    }
    set ends [find_timing_paths {*}$arguments -path_delay max]
    if {![llength $ends]} {
        close $report
        error "stage paths: class $name has no path"
    }
    set end [lindex $ends 0]
    lassign [launch $end] launch_pin launch
    set capture [ns [$end target_clk_delay]]
    set crpr [ns [$end check_crpr]]
    set margin [ns [$end margin]]
    set uncertainty [expr {[ns [$end target_clk_arrival]] + $crpr - $margin - [ns [$end data_required_time]]}]
    puts $report [format "%-13s %+8.3f %8.3f %s %8.3f %8.3f %8.3f %8.3f  %s -> %s" $name [ns [$end slack]] \
        [ns [$end data_arrival_time]] $launch $capture $margin $uncertainty $crpr $launch_pin \
        [get_full_name [$end endpoint]]]
    lappend details $name $arguments
}
close $report

foreach {name arguments} $details {
    set report [open $output a]
    puts $report "\nCLASS $name"
    close $report
    report_checks {*}$arguments -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} \
        -digits 3 >> $output
}
