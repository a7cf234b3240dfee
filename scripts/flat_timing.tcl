set output $::env(FLAT_OUTPUT)

# LIBRARIES AND LAYERS
read_lef $::env(TECH_LEF)
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}

foreach liberty $::env(FLAT_LIBS) {
    read_liberty $liberty
}

# FLAT NETLIST
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier l2t_top

# PARASITICS
# The top's wires end at the bank pins, and each bank's SPEF holds the wires
# inside its instance.
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
foreach bank $banks {
    set count [llength [get_cells -quiet $bank/*]]
    if {$count == 0} {
        error "no cells found under $bank"
    }
    puts "$bank: $count cells"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# CONSTRAINTS
# The SDC counts its port budgets from the mean clock arrival of the built
# trees. Its output loads are set after the first SPEF read, so the top's
# SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)

# REPORT
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report [open $output w]
puts $report "FLAT TIMING $mode $corner"
puts $report "netlists: $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST)"
puts $report "parasitics: $::env(FLAT_TOP_SPEF), $::env(FLAT_BANK_SPEF) at [join $banks {, }]"
puts $report "constraints: $::env(FLAT_SDC)"
puts $report ""
puts $report "PARASITIC ANNOTATION"
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
puts $report $annotation

# An unannotated driver counts only where its net has a load; the SRAMs'
# port B data outputs are left open. A name that is not found counts too.
set loaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        incr loaded
        puts $report "unannotated and not found: $name"
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
        incr loaded
        puts $report "loaded and unannotated: [get_full_name $pin]"
    }
}
puts $report "ANNOTATION loaded unannotated drivers $loaded"
puts $report "SETUP PATHS"
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $output
set report [open $output a]
puts $report "HOLD PATHS"
close $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $output

set report [open $output a]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $report ""
puts $report [format "SUMMARY %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $mode $corner \
    $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
close $report
