source flow/common/load_stage.tcl

# GLOBAL PLACEMENT WITH THE CHAINS
global_placement -incremental -timing_driven -density $::env(BANK_PLACE_DENSITY)

# LANE COLUMNS
source flow/bank/lane_columns.tcl

# LANE RESET TREES
source flow/common/reset_trees.tcl

# PORT BUFFERS
# Every switching port meets one buffer beside its pin, so that the top sees
# a known load and drive. The port nets stay as they are through the later
# repairs, which would otherwise hang hold buffers or logic on them. The
# inputs' buffers are of a set size: the smallest one left each scan input
# driving its chain's far first flop with 1.2 ns edges, which functional
# timing into the scan flops' data pins at 7.5 ns could not take.
buffer_ports -inputs -buffer_cell $::env(PORT_INPUT_BUFFER)
buffer_ports -outputs

# The test controls are held by case analysis in every mode, which the port
# buffering passes over, so each gets its buffer here.
foreach name {test_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name ${name}_port_buffer -net_name ${name}_port
}
set port_nets {}
foreach port [get_ports -quiet *] {
    set net [get_nets -quiet -of_objects $port]
    if {[llength $net] && [get_full_name $port] ni {clk VDD VSS}} {
        lappend port_nets $net
    }
}
set_dont_touch $port_nets

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect

# CHECKS
check_constraints
check_macros
check_supplies

# TIMING AT THE SLOW CORNER
# Clocks are still ideal. Derates, uncertainty and port budgets come from the
# functional constraints.
set reports $::env(RESULTS)/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/6_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/6_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
report_design_area > $reports/6_area.rpt
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
    report_design_area
}
puts $summary
source flow/common/reset_tree_report.tcl
report_reset_trees $reports/6_reset_trees.rpt $::env(RESET_TREE_FANOUT)
set file [open $reports/6_summary.rpt w]
puts $file $summary
close $file

source flow/common/save_stage.tcl
