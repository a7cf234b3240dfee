foreach liberty $::env(SDF_LIBERTIES) {
    read_liberty $liberty
}
read_verilog $::env(SDF_NETLIST)
link_design $::env(SDF_TOP)
read_sdc $::env(SDF_SDC)

# DELAYS
# The netlist is not placed, so the delays come from pin loads alone.
write_sdf -divider . -digits 4 -no_timestamp -no_version $::env(SDF_OUTPUT)

# REPORTS
report_checks -path_delay min_max > $::env(SDF_REPORT)
report_tns >> $::env(SDF_REPORT)
