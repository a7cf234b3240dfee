# STAGE REPORTS
# Paths, limits, skew and a summary of slack at every loaded corner, under
# the stage's number in the reports folder.
proc report_stage {stage} {
    set prefix $::env(RESULTS)/reports/$stage
    foreach corner $::corners {
        report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > ${prefix}_setup_$corner.rpt
        report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > ${prefix}_hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
    with_output_to_variable summary {
        foreach corner $::corners {
            puts [format "%-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $corner \
                [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
                [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
        }
        report_clock_skew -digits 3
        report_clock_skew -hold -digits 3
        report_check_types -max_slew -max_capacitance -max_fanout
        report_design_area
    }
    puts $summary
    set file [open ${prefix}_summary.rpt w]
    puts $file $summary
    close $file
}
