# One corner is loaded, and the constraints are read without their driving
# cells, because the top times its own drivers into the bank's pins.
set ::timing_view 1
set ::clock_tree_built 1
source flow/common/load_stage.tcl
set_propagated_clock [all_clocks]
set corner $::env(LIBRARY_CORNERS)
set views $::env(VIEWS)
file mkdir $views

# PARASITICS
source flow/common/via_resistance.tcl

# The rules hold one process model. Sign-off times the slow corner with the
# extracted capacitance scaled by 1.12 and the fast corner by 0.88 (maximum
# and minimum RC), so each corner's SPEF carries that scale in its unit.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set spef $views/l2t_bank_$corner.spef
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $spef
set channel [open $spef]
set text [read $channel]
close $channel
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$spef has no capacitance unit of 1 PF"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
read_spef $spef

# TIMING VIEW
write_timing_model -library_name l2t_bank_$corner $views/l2t_bank_$corner.lib

# ABSTRACT AND NETLIST
# These do not depend on the corner, so the slow session writes them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/l2t_bank.lef
    write_verilog $views/l2t_bank.v
}
