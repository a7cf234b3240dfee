set ::clock_tree_built 1
source flow/common/load_stage.tcl
source flow/common/report_stage.tcl
source flow/common/decap_cells.tcl
set_propagated_clock [all_clocks]

# DECAP CELLS AND FILL
# Both go in before routing, so that the router keeps its wires clear of the
# decap cells' Metal1 supply shapes. Decap cells take every gap that they fit,
# and plain fill the gaps narrower than the smallest.
filler_placement [concat $::env(DECAP_CELLS) $::env(GAP_FILL_CELLS)]
global_connect
check_placement -verbose
puts "decap cells before routing: [count_decap_cells $::env(DECAP_CELLS)]"

# DETAILED ROUTE
# The router follows the guides that global routing left in the database.
detailed_route -output_drc $::env(RESULTS)/reports/9_route_drc.rpt -verbose 1

# CHECKS
set antenna_violations [check_antennas -report_file $::env(RESULTS)/reports/9_antenna.rpt]
puts "antenna violations after detailed route: $antenna_violations"
check_placement -verbose
check_constraints
check_macros
check_supplies

# TIMING ON EXTRACTED WIRES
source flow/common/via_resistance.tcl
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(RESULTS)/9_droute.spef
read_spef $::env(RESULTS)/9_droute.spef
report_stage 9

source flow/common/save_stage.tcl
