source flow/common/load_stage.tcl

# FENCES
# The fences have put each unit in its strip. Buffers from repair join no
# group and the fences hold every row, so the fences go before repair.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# PORT NETS
# A port's net to its buffer is kept as it is, so that every repair buffers
# behind the port buffer. Without this, the repair at global route hung the
# synchronizer of tag_pwr_good on the pin itself, beside a new buffer for the
# four guards' loss flags. The scan ports are stitched by now, so their nets
# can be kept too.
set kept_port_nets 0
foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set cell_pins [get_pins -quiet -of_objects $net]
    if {[llength $cell_pins] != 1} continue
    if {![string match "sg13g2_buf_*" [get_property [get_cells -of_objects $cell_pins] ref_name]]} continue
    set_dont_touch $net
    incr kept_port_nets
}
puts "port nets kept: $kept_port_nets"

# RESET TREE
# The block reset leaves its test-mode mux for registers along the whole die.
# Repair made it a chain of 41 buffers, whose far end was reached 6.0 ns
# after the mux at slow, so it gets a planned tree like the bank's lanes.
source flow/common/reset_trees.tcl
source flow/common/reset_tree_report.tcl

# LOSS-FLAG SET LINE
# One gate sets the four guards' loss flags from tag_pwr_good, within the
# 4.0 ns bound from the pin, across up to 5 mm of the north strip. Repair
# guarded the net against coupled noise with a buffer every 150 to 300 um,
# which took the far flag from 1.9 to 3.7 ns from one layout to the next. The
# net is planned here instead: a strong buffer every segment along the line
# from the gate to the farthest flag, each flag on the segment beside it.
set line_gate {}
set line_buffers {}
foreach bank {0 1 2 3} {
    set flag [lindex [get_cells "g_south\\\[$bank\\\].u_guard.loss_flag*"] 0]
    set sink [[sta::sta_to_db_inst $flag] findITerm RESET_B]
    set driver [net_driver [$sink getNet]]
    while {[is_plain_buffer [$driver getInst]]} {
        lappend line_buffers [[$driver getInst] getName]
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$line_gate ne {} && [$driver getInst] ne [$line_gate getInst]} {
        error "loss-flag set line: the flags are set by [[$line_gate getInst] getName] and [[$driver getInst] getName]"
    }
    set line_gate $driver
    lappend line_sinks [list $sink [lindex [pin_location $sink] 0] [lindex [pin_location $sink] 1]]
}
set line_buffers [lsort -unique $line_buffers]
if {[llength $line_buffers]} {
    remove_buffers {*}[lmap name $line_buffers {sta::db_to_sta_inst [$block findInst $name]}]
}
lassign [pin_location $line_gate] start_x start_y
set far [lindex [lsort -integer -index 1 $line_sinks] end]
lassign [lrange $far 1 2] end_x end_y
set segment [ord::microns_to_dbu $::env(TOP_SET_LINE_SEGMENT)]
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set stages [expr {int(ceil(double($length) / $segment)) - 1}]
set line_nets [list [[$line_gate getNet] getName]]
set line_cells {}
for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {double($stage) / ($stages + 1)}]
    set x [expr {$start_x + $along * ($end_x - $start_x)}]
    set y [expr {$start_y + $along * ($end_y - $start_y)}]
    set loads {}
    foreach item $line_sinks {
        if {[lindex $item 1] > $x} {
            lappend loads [sta::db_to_sta_pin [lindex $item 0]]
        }
    }
    if {![llength $loads]} break
    set buffer [insert_buffer -buffer_cell $::env(TOP_SET_LINE_BUFFER) -load_pins $loads \
        -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
        -buffer_name loss_set_line_${stage}_ -net_name loss_set_line_${stage}_net_]
    lappend line_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    lappend line_cells [get_full_name $buffer]
}
if {[llength $line_cells]} {
    set_dont_touch [get_cells $line_cells]
}
set_dont_touch [get_nets $line_nets]
puts "loss-flag set line: [llength $line_buffers] buffers removed, [llength $line_cells] placed along\
    [format %.0f [ord::dbu_to_microns $length]] um"

# ELECTRICAL REPAIR
# Repair also builds the buffer trees of scan_en, the reset and the clamp enables.
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# The reset tree and the crossbar cross the whole strip, and their buffers
# from repair are sized for slew. Repair here sizes them for delay.
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect

# CHECKS
check_macros
check_supplies

# TIMING AT THE SLOW CORNER
# Clocks are still ideal. Derates, uncertainty and port budgets come from the
# functional constraints. Without its timing view a bank is a black box, so
# paths into and out of it are reported as unconstrained wire delays.
set reports $::env(RESULTS)/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/6_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/6_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
report_design_area > $reports/6_area.rpt
report_reset_trees $reports/6_reset_trees.rpt $::env(RESET_TREE_FANOUT)

# LONG PATHS
# Core 0's port to the arbiter above bank 3 and back, and the snoop paths
# between the west end and bank 3.
set core0 [get_cells {g_core[0].u_core_port.*}]
set arbiter3 [get_cells {g_crossbar[3].u_arbiter.*}]
set fifo3 [get_cells {g_crossbar[3].u_result_fifo.*}]
set snoop [get_cells {u_snoop_unit.*}]
set long [open $reports/6_long_paths.rpt w]
foreach {title from to} [list \
    "core 0 to arbiter 3" $core0 $arbiter3 \
    "arbiter 3 to core 0" $arbiter3 $core0 \
    "result FIFO 3 to core 0" $fifo3 $core0 \
    "core 0 to result FIFO 3" $core0 $fifo3] {
    with_output_to_variable text {
        report_checks -path_delay max -from $from -to $to -fields {slew capacitance fanout} -digits 3
    }
    puts $long "# $title\n$text"
}
with_output_to_variable text {
    report_checks -unconstrained -path_delay max -from [get_pins {u_bank3/snp_rsp_*}] -to $snoop -digits 3
}
puts $long "# snoop response pins of bank 3 to the west end\n$text"
with_output_to_variable text {
    report_checks -unconstrained -path_delay max -from $snoop -to [get_pins {u_bank3/snp_valid u_bank3/snp_data*}] -digits 3
}
puts $long "# west end to the snoop pins of bank 3\n$text"
close $long

with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
    report_design_area
}
puts $summary
set file [open $reports/6_summary.rpt w]
puts $file $summary
close $file

source flow/common/save_stage.tcl

# CONSTRAINT CHECK
# Last, so that a failing check still leaves the layout and reports to read.
check_constraints
