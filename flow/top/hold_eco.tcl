set ::clock_tree_built 1
source flow/common/load_stage.tcl
source flow/common/decap_cells.tcl

set reports $::env(RESULTS)/reports

# EXTRACTED WIRES
# The routed stage's extraction, read at every corner. The estimate on global
# routes reads hold up to 0.1 ns better than these on the long port and
# scan-in wires, and setup on the crossbar's cross-die paths up to 0.1 ns
# better at 7.5 ns, so both are repaired once more here.
foreach corner $::env(LIBRARY_CORNERS) {
    read_spef -corner $corner $::env(TOP_ROUTE_SPEF)
}
read_constraints_on_wires
foreach corner $::env(LIBRARY_CORNERS) {
    read_spef -corner $corner $::env(TOP_ROUTE_SPEF)
}
source flow/top/clock_balance.tcl

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "setup on extracted routes: %.3f ns, hold %.3f ns" $setup_before $hold_before]

# SETUP AND HOLD REPAIR
# Fill makes way for the new cells, and only the nets that the repair
# touches are routed again.
set decap_cells [record_decap_cells $::env(TOP_DECAP_CELLS)]
remove_fillers
global_route -start_incremental
balance_bank_clocks $::env(TOP_BANK_LATENCY) slow $::env(TOP_BANK_CLOCK_DELAY_CELL) $::env(TOP_BANK_CLOCK_DELAY_MOST) \
    $reports/10_bank_clocks.rpt
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
detailed_placement
restore_decap_cells $decap_cells
global_route -end_incremental
detailed_route -output_drc $reports/10_route_drc.rpt -verbose 1
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
puts "decap cells after the repair: [count_decap_cells $::env(TOP_DECAP_CELLS)]"

# CHECKS
set drc_count 0
if {[file exists $reports/10_route_drc.rpt]} {
    set file [open $reports/10_route_drc.rpt]
    set drc_count [regexp -all -line {^violation type:} [read $file]]
    close $file
}
set antenna_count [check_antennas -report_file $reports/10_antenna.rpt]
puts "hold repair: $drc_count router violations, $antenna_count antenna violations"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
source flow/common/save_stage.tcl

# TIMING ON EXTRACTED WIRES
source flow/common/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $reports/10_hold_eco.spef
foreach corner $::env(LIBRARY_CORNERS) {
    read_spef -corner $corner $reports/10_hold_eco.spef
}
read_constraints_on_wires
foreach corner $::env(LIBRARY_CORNERS) {
    read_spef -corner $corner $reports/10_hold_eco.spef
}
foreach corner $::env(LIBRARY_CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/10_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/10_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_electrical.rpt
source flow/common/reset_tree_report.tcl
report_reset_trees $reports/10_reset_trees.rpt $::env(RESET_TREE_FANOUT)
source flow/top/clock_report.tcl
report_top_clock $reports/10_clock.rpt $::env(TOP_BANK_LATENCY)
with_output_to_variable summary {
    puts "router violations $drc_count"
    puts "antenna violations $antenna_count"
    puts [format "setup before repair %.3f" $setup_before]
    puts [format "hold before repair %.3f" $hold_before]
    foreach corner $::env(LIBRARY_CORNERS) {
        puts [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    report_design_area
}
puts $summary
set file [open $reports/10_summary.rpt w]
puts $file $summary
close $file

# Last, so that a failing route still leaves the layout and reports to read.
if {$drc_count || $antenna_count} {
    error "hold repair left $drc_count router violations and $antenna_count antenna violations"
}
puts "CHECK PASS hold repair: no router violation, no antenna violation"
