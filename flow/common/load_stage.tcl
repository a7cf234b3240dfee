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
