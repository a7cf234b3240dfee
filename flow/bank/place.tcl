source flow/common/load_stage.tcl

# CHECKS BEFORE PLACEMENT
# The scan pins stay open until the chains are stitched, so endpoints are
# checked after stitching.
check_macros
check_supplies

# GLOBAL PLACEMENT
# The target density is about twice the cells' share of the free area, so
# that cells gather near their SRAM pins and ports instead of spreading over
# the whole bank.
global_placement -timing_driven -density $::env(BANK_PLACE_DENSITY)

# TIMING AFTER GLOBAL PLACEMENT
estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/common/save_stage.tcl
