# Port budgets count from the tree's mean clock arrival from here on.
set ::clock_tree_built 1
source flow/common/load_stage.tcl
source flow/common/report_stage.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# DIODES AT THE INPUT PINS
# The top's wires to the bank's inputs end on gates inside the bank, which
# the bank's own antenna check cannot see. Each input therefore gets a diode
# beside its pin, which the abstract then states as diffusion area. The port
# nets are kept from repair, so that mark is lifted only while the diode is
# connected.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "input_diode_[incr diodes]"]
    set net [$bterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
}
puts "input diodes: $diodes"
detailed_placement
global_connect

# ROUTING RESOURCES
# Metal2 is kept open for pin access, which keeps detailed routing short.
# Metal3 and Metal4 carry most signal wire, since the bank has no Metal5
# signals.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -congestion_report_file $::env(RESULTS)/reports/8_congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
report_stage 8_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/reports/8_congestion_repair.rpt

# ANTENNAS
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect
set antenna_violations [check_antennas -report_file $::env(RESULTS)/reports/8_antenna.rpt]
puts "antenna violations after repair: $antenna_violations"

# CHECKS
check_constraints
check_macros
check_supplies

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage 8

source flow/common/save_stage.tcl
