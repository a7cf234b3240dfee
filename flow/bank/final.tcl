set ::clock_tree_built 1
source flow/common/load_stage.tcl
source flow/common/report_stage.tcl
source flow/bank/reset_tree_report.tcl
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

# SRAM READ PATHS
# Each path shows the SRAM's clock arrival against that of the capture
# register beside its DOUT pins.
report_checks -from [get_cells -hierarchical *u_mem] -path_delay max -group_path_count 6 -format full_clock -digits 3 \
    > $::env(RESULTS)/reports/final_sram_read.rpt

source flow/common/save_stage.tcl
