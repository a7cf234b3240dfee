set ::clock_tree_built 1
source flow/common/load_stage.tcl

# CHECKS ON THE ROUTED TOP
check_placement -verbose
check_macros
check_supplies
foreach net {VDD VDD_TAG VSS} {
    check_power_grid -net $net
}
puts "CHECK PASS supply grids VDD, VDD_TAG and VSS"

# FINAL DATABASE, DEF AND NETLIST
source flow/common/save_stage.tcl

# NETLIST FOR HAND-OFF
# Without fill and decap cells, which have no function.
file mkdir $::env(TOP_VIEWS)
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $::env(TOP_VIEWS)/l2t_top.v
