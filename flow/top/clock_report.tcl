# CLOCK REPORT
# At each corner: the arrival at every tap of the trunk, where there is one,
# the insertion delay (mean latency) and skew of the top's registers, the
# spread of the port registers about their own mean, and each bank's
# registers (clk pin plus the bank's measured mean latency) against the
# top's mean. Port registers are the first and last registers of the paths
# from and to the functional ports, without the reset, power-board and test
# inputs, which reach every register.
proc report_top_clock {file_name bank_latency_path} {
    set file [open $file_name w]
    set registers [::clock_arrival::sinks clk]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match {scan_*} [get_full_name $port]] && [get_full_name $port] ni {rst_n tag_pwr_good tag_pwr_off_req test_mode}} {
            lappend inputs $port
        }
    }
    set outputs [get_ports -quiet {core* snoop_* darray* tag_pwr_off_ack}]
    set from_inputs [get_fanout -from $inputs -endpoints_only -only_cells]
    set to_outputs [get_fanin -to $outputs -startpoints_only -only_cells]
    set port_cells {}
    foreach cell [concat $from_inputs $to_outputs] {
        dict set port_cells [get_full_name $cell] 1
    }
    set last {}
    foreach cell [get_cells -quiet clk_trunk_*] {
        if {![regexp {^clk_trunk_([a-z0-9]+)_([0-9]+)_} [get_full_name $cell] -> tap stage]} continue
        if {![dict exists $last $tap] || $stage > [lindex [dict get $last $tap] 0]} {
            dict set last $tap [list $stage $cell]
        }
    }
    dict for {corner latencies} $registers {
        if {[dict size $last]} {
            set arrivals {}
            dict for {tap stage} $last {
                set pin [get_pins -of_objects [lindex $stage 1] -filter "direction == output"]
                set arrival [clock_arrival $pin $corner]
                lappend arrivals $arrival
                puts $file [format "%s: tap %-5s %.3f ns" $corner $tap $arrival]
            }
            puts $file [format "%s: taps spread %.3f ns" $corner \
                [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
        }
        set values [dict values $latencies]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $file [format "%s: %d registers, insertion %.3f ns, earliest %.3f ns, latest %.3f ns, skew %.3f ns" $corner \
            [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
        set port_values {}
        dict for {pin latency} $latencies {
            if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
                lappend port_values $latency
            }
        }
        if {[llength $port_values]} {
            set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]
            set spread [tcl::mathfunc::max {*}[lmap value $port_values {expr {abs($value - $port_mean)}}]]
            puts $file [format "%s: %d port registers, mean %.3f ns, farthest %.3f ns from it" $corner \
                [llength $port_values] $port_mean $spread]
        }
        set inside [bank_latency $bank_latency_path $corner]
        foreach bank {0 1 2 3} {
            set arrival [expr {[clock_arrival [get_pins u_bank$bank/clk] $corner] + $inside}]
            puts $file [format "%s: bank %d registers %.3f ns, %+.3f ns from the top's mean" $corner $bank $arrival \
                [expr {$arrival - $mean}]]
        }
    }
    close $file
    puts [exec cat $file_name]
}
