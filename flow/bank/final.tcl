set ::clock_tree_built 1
source flow/common/load_stage.tcl
source flow/common/report_stage.tcl
source flow/common/reset_tree_report.tcl
set_propagated_clock [all_clocks]

# CHECKS OF THE ROUTED BANK
check_placement -verbose
set antenna_violations [check_antennas -report_file $::env(RESULTS)/reports/final_antenna.rpt]
if {$antenna_violations} {
    error "$antenna_violations antenna violations"
}
check_constraints
check_macros
check_supplies

# TIMING ON EXTRACTED WIRES
source flow/common/via_resistance.tcl
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef [file rootname $::env(FLOW_OUTPUT)].spef
read_spef [file rootname $::env(FLOW_OUTPUT)].spef
report_stage final
report_reset_trees $::env(RESULTS)/reports/final_reset_trees.rpt $::env(RESET_TREE_FANOUT)

# CLOCK LATENCY FOR THE TOP
# The mean arrival of clk at the bank's registers at each corner, on the
# extracted wires. The top balances each bank's clock pin with it, since the
# timing view's insertion delay, taken at the sharpest edge and the least
# load, fell 0.3 ns short of it at the slow corner.
set latencies [::clock_arrival::sinks clk]
set file [open $::env(RESULTS)/reports/final_clock_latency.rpt w]
foreach corner $::corners {
    puts $file [format "%s %.4f" $corner [::clock_arrival::mean [dict get $latencies $corner]]]
}
close $file

# SRAM READ PATHS
# Each path shows the SRAM's clock arrival against that of the capture
# register beside its DOUT pins.
report_checks -from [get_cells -hierarchical *u_mem] -path_delay max -group_path_count 6 -format full_clock -digits 3 \
    > $::env(RESULTS)/reports/final_sram_read.rpt

source flow/common/save_stage.tcl
