set ::clock_tree_built 1
source flow/common/load_stage.tcl

set block [ord::get_db_block]
set reports $::env(RESULTS)/reports

# ANTENNA DIODES AT THE BANKS
# The bank's abstract has no antenna values, so the router's antenna check
# cannot see the gates behind a bank input or the drivers behind a bank
# output. A diode sits beside each bank input pin and beside each gate that
# a bank output drives, on the same net.
set diode_master [[ord::get_db] findMaster $::env(TOP_ANTENNA_CELL)]
set row_height [ord::microns_to_dbu 3.78]
proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master "antenna_diode_$diode_count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set diode_count 0
foreach bank [$block getInsts] {
    if {![[$bank getMaster] isBlock]} continue
    set bank_box [$bank getBBox]
    set bank_middle [expr {([$bank_box yMin] + [$bank_box yMax]) / 2}]
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            if {[$pin_box yMin] > $bank_middle} {
                set y [expr {[$bank_box yMax] + 2 * $row_height}]
            } else {
                set y [expr {[$bank_box yMin] - 3 * $row_height}]
            }
            add_diode $net $x $y
            incr diode_count
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {[$load_inst isBlock] || ![$load isInputSignal]} continue
                lassign [$load_inst getLocation] x y
                add_diode $net $x $y
                incr diode_count
            }
        }
    }
}
puts "antenna diodes: $diode_count at the bank pins and the gates that the banks drive"
global_connect
detailed_placement
check_placement -verbose

# ROUTING RESOURCES
# Metal3 and Metal5 carry the crossbar's buses along the north strip, where
# about 430 wires cross each cut. Metal5, with half the resistance of
# Metal3 and no grid in the strips, keeps most of its tracks for them.
foreach {layer adjustment} $::env(TOP_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Each gcell edge over its adjusted capacity is one entry of the congestion
# report. A route without overflow leaves the report of an earlier route in
# place, so the report and the database's markers are cleared before each
# route. Any overflow left after repair stops the stage.
proc route_and_count {report} {
    set block [ord::get_db_block]
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    file delete $report
    global_route -congestion_report_file $report -congestion_iterations $::env(TOP_ROUTE_ITERATIONS) -verbose
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

puts "global route: [route_and_count $reports/8_congestion.rpt] gcell edges over capacity"

# TIMING REPAIR ON THE GLOBAL ROUTES
estimate_parasitics -global_routing
read_constraints_on_wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN)
detailed_placement

# GLOBAL ROUTE AFTER REPAIR
# A whole new route, because an incremental one left the repair's new nets
# on a few gcell edges over capacity.
set overflow [route_and_count $reports/8_congestion_repaired.rpt]
if {$overflow} {
    error "global route after repair: $overflow gcell edges over capacity, see $reports/8_congestion_repaired.rpt"
}
puts "CHECK PASS global route after repair: no gcell edge over capacity"
check_placement -verbose
global_connect
check_supplies

# TIMING
estimate_parasitics -global_routing
foreach corner $::env(LIBRARY_CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/8_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/8_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.rpt
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
    report_design_area
}
puts $summary
set file [open $reports/8_summary.rpt w]
puts $file $summary
close $file

source flow/common/save_stage.tcl
