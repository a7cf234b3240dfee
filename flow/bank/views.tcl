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
# The extraction rules hold one process model, so every corner's SPEF has
# the same wires and only the cells differ.
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $views/l2t_bank_$corner.spef
read_spef $views/l2t_bank_$corner.spef

# TIMING VIEW
write_timing_model -library_name l2t_bank_$corner $views/l2t_bank_$corner.lib

# ABSTRACT AND NETLIST
# These do not depend on the corner, so the slow session writes them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/l2t_bank.lef
    write_verilog $views/l2t_bank.v
}
