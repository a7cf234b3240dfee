source flow/common/load_stage.tcl

# CHECKS IN THIS MODE
check_constraints

# TIMING AT THE SLOW CORNER
set prefix $::env(RESULTS)/reports/$::env(MODE)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > ${prefix}_hold.rpt
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
}
puts $summary
set file [open ${prefix}_summary.rpt w]
puts $file $summary
close $file
