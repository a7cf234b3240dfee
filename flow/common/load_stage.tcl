source flow/common/read_libraries.tcl
source flow/common/checks.tcl

# DATABASE AND CONSTRAINTS
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
check_constraint_queries

# WIRES AND CELLS
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
file mkdir $::env(RESULTS)/reports

# PORT BUDGETS ON THE STAGE'S WIRES
# Port budgets count from the mean clock arrival of the registers, which the
# constraints find as they are read. A stage that has estimated or extracted
# its wires reads them again, so that the mean comes from those wires and not
# from the bare cells: read with no parasitics, the top's reference register
# sat up to 0.4 ns from sign-off's, and the port paths' repair aimed wrong.
proc read_constraints_on_wires {} {
    read_sdc $::env(FLOW_SDC)
    check_constraint_queries
}
