set ::clock_tree_built 1
source flow/common/load_stage.tcl
source flow/common/report_stage.tcl
source flow/common/decap_cells.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED BANK
source flow/common/via_resistance.tcl
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(RESULTS)/10_eco_before.spef
read_spef $::env(RESULTS)/10_eco_before.spef
report_stage 10_before

# PLACES BEFORE THE ECO
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# REPAIR
# ECO names the repairs: slew (limits of slew, capacitance and fanout) and
# hold (hold at the slow and fast corners, with the stage's margin).
set decap_cells [record_decap_cells $::env(DECAP_CELLS)]
remove_fillers
global_route -start_incremental
if {"slew" in $::env(ECO)} {
    repair_design
}
if {"hold" in $::env(ECO)} {
    repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement

# WIRES OF CHANGED NETS
# The router keeps every wire that is still sound, so the nets of new,
# moved or resized cells lose theirs and are routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] &&
        [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $changed] nets routed again"
restore_decap_cells $decap_cells
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS)/reports/10_eco_drc.rpt -verbose 1

# FILL AND CHECKS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "decap cells after the ECO: [count_decap_cells $::env(DECAP_CELLS)]"
set antenna_violations [check_antennas -report_file $::env(RESULTS)/reports/10_eco_antenna.rpt]
puts "antenna violations after the ECO: $antenna_violations"
check_constraints
check_macros
check_supplies

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(RESULTS)/10_eco.spef
read_spef $::env(RESULTS)/10_eco.spef
report_stage 10

source flow/common/save_stage.tcl
