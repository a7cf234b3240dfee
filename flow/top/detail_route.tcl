set ::clock_tree_built 1
source flow/common/load_stage.tcl
source flow/common/decap_cells.tcl

set reports $::env(RESULTS)/reports

# DECAP CELLS AND FILL
# Both go in before routing, so that the router keeps its wires clear of the
# decap cells' Metal1 supply shapes. Decap cells take every gap that they fit
# in the strips and the west end, and plain fill the gaps narrower than the
# smallest.
filler_placement [concat $::env(TOP_DECAP_CELLS) $::env(TOP_GAP_FILL_CELLS)]
global_connect
check_placement -verbose
check_supplies
puts "decap cells before routing: [count_decap_cells $::env(TOP_DECAP_CELLS)]"

# DETAILED ROUTE
detailed_route -output_drc $reports/9_route_drc.rpt -verbose 1

# CHECKS
# The router's last violations and the antenna rules of the technology LEF.
# Nets into the banks are covered by the diodes of the global route stage,
# which this check cannot see through the abstract.
set drc_count 0
if {[file exists $reports/9_route_drc.rpt]} {
    set file [open $reports/9_route_drc.rpt]
    set drc_count [regexp -all -line {^violation type:} [read $file]]
    close $file
}
set antenna_count [check_antennas -report_file $reports/9_antenna.rpt]
puts "detailed route: $drc_count violations, $antenna_count antenna violations"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
source flow/common/save_stage.tcl

# TIMING ON EXTRACTED WIRES
# The timer reads the extracted wires back from a SPEF, with the same
# nominal values at every corner.
source flow/common/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(RESULTS)/reports/9_route.spef
foreach corner $::env(LIBRARY_CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/reports/9_route.spef
}
read_constraints_on_wires
foreach corner $::env(LIBRARY_CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/reports/9_route.spef
}
foreach corner $::env(LIBRARY_CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/9_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/9_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_electrical.rpt
with_output_to_variable summary {
    puts "router violations $drc_count"
    puts "antenna violations $antenna_count"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
    report_design_area
}
puts $summary
set file [open $reports/9_summary.rpt w]
puts $file $summary
close $file

# Last, so that a failing route still leaves the layout and reports to read.
if {$drc_count || $antenna_count} {
    error "detailed route left $drc_count violations and $antenna_count antenna violations"
}
puts "CHECK PASS detailed route: no violation, no antenna violation"
