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
set spef $views/l2t_bank_$corner.spef
source flow/common/corner_spef.tcl

# TIMING VIEW
write_timing_model -library_name l2t_bank_$corner $views/l2t_bank_$corner.lib

# ABSTRACT AND NETLIST
# These do not depend on the corner, so the slow session writes them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/l2t_bank.lef
    write_verilog $views/l2t_bank.v
}
