set output $::env(COMPARE_OUTPUT)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(COMPARE_LEFS) {
    read_lef $lef
}
foreach liberty $::env(COMPARE_LIBS) {
    read_liberty $liberty
}

# DESIGN
# The view is linked inside a one-instance wrapper, the layout flat with its
# sign-off parasitics. Both get the same clock, zero port delays and the
# functional case analysis, so that their slacks compare port by port.
read_verilog $::env(COMPARE_NETLIST)
link_design $::env(COMPARE_TOP)
if {$::env(COMPARE_STEP) eq "layout"} {
    read_spef $::env(COMPARE_SPEF)
}
create_clock -name clk -period $::env(CLOCK_PERIOD) [get_ports clk]
set_propagated_clock [get_clocks clk]
foreach name $::env(COMPARE_HELD) {
    set_case_analysis 0 [get_ports $name]
}
set untimed [concat clk $::env(COMPARE_HELD) $::env(COMPARE_UNTIMED)]
set data_inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $untimed} continue
    set name
}]
set_input_delay 0 -clock clk [get_ports $data_inputs]
set_output_delay 0 -clock clk [all_outputs]

# SLACK AND CLOCK INSERTION
proc worst_slack_of {direction port delay} {
    set paths [find_timing_paths -$direction $port -path_delay $delay]
    if {[llength $paths] == 0} {
        return unconstrained
    }
    return [format %.4f [get_property [lindex $paths 0] slack]]
}

proc port_slacks {ports} {
    set slacks {}
    foreach port $ports {
        set direction [get_property $port direction]
        set from_or_to [expr {$direction eq "input" ? "from" : "to"}]
        dict set slacks [get_full_name $port] [list $direction [worst_slack_of $from_or_to $port max] [worst_slack_of $from_or_to $port min]]
    }
    return $slacks
}

# The earliest and latest clock arrival at the registers, with a block's own
# clock tree arcs added at its clock pin
proc clock_insertion {} {
    with_output_to_variable text {report_clock_latency -include_internal_latency -digits 4}
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> early late]} {
        error "no clock latency in the report: $text"
    }
    return [list $late $early]
}

proc set_derates {early late} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early $kind $early
        set_timing_derate -late $kind $late
    }
}

# REPORT
# Each side is timed twice. With the sign-off's 5% derates on cell and net
# delays, as the level above times the view, these scale the view's delay
# arcs and leave its check arcs as written. Without them, the two reports
# show which of the view's arcs already hold the derate.
set ports [concat [get_ports $data_inputs] [all_outputs]]
set_derates 0.95 1.05
set derated [port_slacks $ports]
set insertion [clock_insertion]
set_derates 1.0 1.0
set plain [port_slacks $ports]
lappend insertion {*}[clock_insertion]

set report [open $output w]
puts $report "clk clock $insertion"
dict for {name slacks} $derated {
    puts $report "$name $slacks [lrange [dict get $plain $name] 1 2]"
}
close $report
