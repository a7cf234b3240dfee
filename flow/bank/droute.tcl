set ::clock_tree_built 1
source flow/common/load_stage.tcl
source flow/common/report_stage.tcl
set_propagated_clock [all_clocks]

# FILL
# Plain fill only, placed before routing so that the router sees it. The
# kit's decap cells break the Metal1 spacing rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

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
