source flow/common/load_stage.tcl

set block [ord::get_db_block]
set reports $::env(RESULTS)/reports

source flow/top/clock_balance.tcl

set insertion {}
foreach corner $::env(LIBRARY_CORNERS) {
    dict set insertion $corner [bank_insertion_delay $::env(TOP_BANK_[string toupper $corner]_LIB)]
    puts "bank insertion delay at $corner: [dict get $insertion $corner] ns"
}

# BANK CLOCK BUFFERS
# A domain clock gate is too weak for a bank's clk pin, so a strong buffer
# sits between the two, right above the pin.
foreach bank {0 1 2 3} {
    set pin [get_pins u_bank$bank/clk]
    set box [[[$block findInst u_bank$bank] findITerm clk] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {[$box yMax] + 6000}]]
    insert_buffer -buffer_cell $::env(TOP_BANK_CLOCK_BUFFER) -net [get_nets -of_objects $pin] \
        -location [list $x $y] -buffer_name bank${bank}_clock_buffer -net_name bank${bank}_clock
}

# CLOCK TREE
# The tree starts at the clock mux under the clk pin at the north centre and
# runs along the north strip to the four domain clock gates above the bank
# clk pins, the top's registers and their clock gates. Nets behind the gates
# get their own trees. The builder balances the bank pins against the top's
# registers with the banks' insertion delay from their views. The library's
# fanout limit of 8 binds the clock nets too, so no leaf cluster holds more
# than 8 sinks. Trunk buffers stand up to 1.5 mm apart, because closer ones
# made a chain of over 30 levels and 4.5 ns of latency along the strip.
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $::env(TOP_CLOCK_ROOT_BUFFER) \
    -buf_list $::env(TOP_CLOCK_BUFFERS) \
    -sink_clustering_size $::env(TOP_CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(TOP_CLOCK_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(TOP_CLOCK_BUFFER_DISTANCE) \
    -balance_levels \
    -apply_ndr none

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the mean arrival at the top's registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
check_constraint_queries
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Hold repair keeps the setup margin. Without it, the delay cells that a
# hold miss of 0.1 ns at the fast corner called for took up to 1.9 ns at the
# slow one, which the 7.5 ns period could not spare on the data-array ports.
estimate_parasitics -placement
read_constraints_on_wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $::env(TOP_HOLD_MARGIN)

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
check_supplies

# TREE BALANCE
# The latency at each bank clk pin plus the bank's own insertion delay is
# compared with the mean latency of the top's registers, at each corner.
# Latencies are midway between early and late arrival.
estimate_parasitics -placement
set registers [::clock_arrival::sinks clk]
set balance [open $reports/7_clock_balance.rpt w]
foreach corner $::env(LIBRARY_CORNERS) {
    set latencies [dict values [dict get $registers $corner]]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
    puts $balance [format "%s: %d top registers, mean latency %.3f ns, spread %.3f ns" \
        $corner [llength $latencies] $mean $spread]
    foreach bank {0 1 2 3} {
        set arrival [clock_arrival [get_pins u_bank$bank/clk] $corner]
        set inside [expr {([dict get $insertion $corner min] + [dict get $insertion $corner max]) / 2}]
        puts $balance [format "%s: bank %d clk pin %.3f ns, with insertion %.3f ns, %+.3f ns from the mean" \
            $corner $bank $arrival [expr {$arrival + $inside}] [expr {$arrival + $inside - $mean}]]
    }
}
close $balance
puts [exec cat $reports/7_clock_balance.rpt]

# TIMING
foreach corner $::env(LIBRARY_CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/7_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/7_hold_$corner.rpt
}
report_clock_skew > $reports/7_clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
    report_design_area
}
puts $summary
set file [open $reports/7_summary.rpt w]
puts $file $summary
close $file

source flow/common/save_stage.tcl
