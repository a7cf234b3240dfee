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
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -late -net_delay 1.05
}
create_clock -name clk -period 8.333 [get_ports clk]
set_propagated_clock [get_clocks clk]
foreach name {test_mode scan_en scan_clk} {
    set_case_analysis 0 [get_ports $name]
}
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|test_mode|scan_en|scan_clk|rst_n|tag_pwr_good|tag_pwr_off_req)$}]
set_input_delay 0 -clock clk [get_ports $data_inputs]
set_output_delay 0 -clock clk [all_outputs]

# SLACK BY PORT
proc worst_slack_of {direction port delay} {
    set paths [find_timing_paths -$direction $port -path_delay $delay]
    if {[llength $paths] == 0} {
        return unconstrained
    }
    return [format %.4f [get_property [lindex $paths 0] slack]]
}
set report [open $output w]
foreach port [concat [get_ports $data_inputs] [all_outputs]] {
    set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    puts $report "[get_full_name $port] [worst_slack_of $direction $port max] [worst_slack_of $direction $port min]"
}
close $report
