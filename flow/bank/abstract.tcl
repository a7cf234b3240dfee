set ::timing_view 1
source flow/common/load_stage.tcl

# VIEWS FOR THE TOP
# The abstract blocks every layer that the bank uses, and the timing view
# holds the slow corner with ideal clocks until the tree is built.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/l2t_bank.lef
write_timing_model -library_name l2t_bank_slow $::env(RESULTS)/l2t_bank_slow.lib
