set ::clock_tree_built 1
source flow/common/load_stage.tcl

# MODE CONSTRAINTS FOR HAND-OFF
# The mode's constraints as read on the final layout, with the port budgets
# counted from the mean arrival of the built tree.
estimate_parasitics -placement
file mkdir $::env(TOP_VIEWS)
write_sdc $::env(TOP_VIEWS)/l2t_top.$::env(MODE).sdc
