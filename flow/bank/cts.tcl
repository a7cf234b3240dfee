source flow/common/load_stage.tcl
source flow/common/report_stage.tcl
source flow/common/reset_tree_report.tcl

# CLOCK TREE
# The cell library's fanout limit of 8 holds on clock nets too, so no leaf
# cluster is larger. The skew bound keeps the SRAM clocks and the capture
# registers beside their DOUT pins within the read path's margin.
clock_tree_synthesis \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    {*}$::env(CTS_TOOL_OPTIONS)

# SRAM READ CLOCKS
set_propagated_clock [all_clocks]
source flow/bank/sram_clocks.tcl

# PORT BUDGETS FROM THE TREE
# The constraints are read again with the tree built, so that every port
# delay counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
check_constraint_queries
set_propagated_clock [all_clocks]

# TREE BEFORE REPAIR
set reports $::env(RESULTS)/reports
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/7_skew_tree.rpt
report_clock_skew -hold -digits 3 >> $reports/7_skew_tree.rpt

# ELECTRICAL AND TIMING REPAIR
# Slow and fast corners are both loaded. Hold into the SRAM inputs binds at
# the slow corner, and its 0.1 ns margin covers the gap between these wire
# estimates and the extracted layout.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# CHECKS
check_constraints
check_macros
check_supplies

# TIMING WITH THE TREE
estimate_parasitics -placement
report_stage 7
report_reset_trees $::env(RESULTS)/reports/7_reset_trees.rpt $::env(RESET_TREE_FANOUT)

# SRAM READ PATHS
# Each path shows the SRAM's clock arrival against that of the capture
# register beside its DOUT pins.
report_checks -from [get_cells -hierarchical *u_mem] -path_delay max -group_path_count 6 -format full_clock -digits 3 \
    > $::env(RESULTS)/reports/7_sram_read.rpt

source flow/common/save_stage.tcl
