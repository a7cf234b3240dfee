set corner $::env(LIBRARY_CORNERS)
set views $::env(VIEWS)
set view_name l2t_bank_$corner
set spef $views/l2t_bank_$corner.spef
source flow/common/timing_view.tcl

# ABSTRACT AND NETLIST
# These do not depend on the corner, so the slow session writes them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/l2t_bank.lef
    write_verilog $views/l2t_bank.v
}
