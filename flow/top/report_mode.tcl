set ::clock_tree_built 1
source flow/common/load_stage.tcl

set mode $::env(MODE)
set prefix $::env(RESULTS)/reports/$mode

# CHECKS IN THIS MODE
# Every check of the constraints but those for unclocked registers and
# unconstrained endpoints, which follow on their own.
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks]} {
    error "$mode: ports lack delays, or clocks overlap or loop"
}
puts "CHECK PASS $mode: every port has its delays, no overlapping clock, loop or bad generated clock"

# UNCLOCKED REGISTERS
# A register counts as unclocked when no clock reaches it. That is a fault,
# unless the mode's case analysis holds its clock pin at a constant through a
# clock gate whose enable is held off, so that the register cannot capture in
# this mode. Each such register is listed with its gate; only the modes named
# in TOP_HELD_CLOCK_MODES may have any. The endpoints that only such held
# registers feed (their own data pins, the next scan flop's scan input, a
# scan output) count as unconstrained for the same reason, and any other
# unconstrained endpoint is a fault.
proc clock_gate_of {pin} {
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match "sg13g2_*lgcp*" $master]} {
            return $cell
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return ""
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}

with_output_to_variable text {
    check_setup -verbose -no_clock
}
set held {}
set faults {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend faults "$name: not found"
        continue
    }
    set value [sta::pin_sim_logic_value $pin]
    set gate [clock_gate_of $pin]
    if {$value ni {0 1} || $gate eq ""} {
        lappend faults "$name: clock pin at $value, gate [expr {$gate eq "" ? "none" : [get_full_name $gate]}]"
        continue
    }
    set enable [sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]]
    set test [sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "lib_pin_name == SCE"]]
    if {$enable ne "0" || $test ne "0"} {
        lappend faults "$name: gate [get_full_name $gate] enable $enable, test enable $test"
        continue
    }
    dict lappend held [get_full_name $gate] $name
}
set held_cells {}
dict for {gate pins} $held {
    foreach name $pins {
        dict set held_cells [get_full_name [get_cells -of_objects [get_pins $name]]] 1
    }
}
set count [dict size $held_cells]

with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
}
set fed_by_held 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $name]
    }
    if {$endpoint eq ""} {
        lappend faults "$name: unconstrained endpoint not found"
        continue
    }
    if {[get_pins -quiet $name] ne "" && [dict exists $held_cells [get_full_name [get_cells -of_objects $endpoint]]]} {
        incr fed_by_held
        continue
    }
    set sources [get_fanin -to $endpoint -startpoints_only -flat]
    set free {}
    foreach source $sources {
        set source_name [get_full_name $source]
        if {[get_pins -quiet $source_name] eq ""} {
            lappend free $source_name
        } elseif {[sta::pin_sim_logic_value $source] in {0 1}} {
            continue
        } elseif {![dict exists $held_cells [get_full_name [get_cells -of_objects $source]]]} {
            lappend free $source_name
        }
    }
    if {[llength $free] || ![llength $sources]} {
        lappend faults "$name: unconstrained endpoint fed by [lrange $free 0 2]"
        continue
    }
    incr fed_by_held
}

set report [open ${prefix}_held_clocks.rpt w]
dict for {gate pins} $held {
    puts $report "$gate (enable 0, test enable 0): [llength $pins] registers, [lindex $pins 0] ..."
}
puts $report "$fed_by_held unconstrained endpoints fed only by these registers"
foreach fault $faults {
    puts $report "FAULT $fault"
}
close $report
if {[llength $faults]} {
    error "$mode: [llength $faults] unclocked registers or unconstrained endpoints not explained by a held clock gate, see ${prefix}_held_clocks.rpt"
}
if {($count || $fed_by_held) && $mode ni $::env(TOP_HELD_CLOCK_MODES)} {
    error "$mode: $count registers held by [dict size $held] clock gates in a mode that clocks every register"
}
puts "CHECK PASS $mode: $count registers unclocked behind [dict size $held] clock gates held off by case analysis, $fed_by_held unconstrained endpoints fed only by them"

# TIMING AT EACH CORNER
# On the extracted final layout, read back from a SPEF with the same nominal
# values at every corner.
source flow/common/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(RESULTS)/reports/${mode}.spef
foreach corner $::env(LIBRARY_CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/reports/${mode}.spef
}
set summary [open ${prefix}_summary.rpt w]
foreach corner $::env(LIBRARY_CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > ${prefix}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > ${prefix}_hold_$corner.rpt
    set line [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $mode $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    puts $line
    puts $summary $line
}
puts $summary "$count registers behind [dict size $held] clock gates held off by case analysis, $fed_by_held endpoints fed only by them"
close $summary
