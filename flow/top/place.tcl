source flow/common/load_stage.tcl

# CHECKS BEFORE PLACEMENT
# The top's scan pins stay open until the chains are stitched, so endpoints
# are checked after stitching.
check_macros
check_supplies

# GLOBAL PLACEMENT
# Each unit's cells stay inside the fence of its strip. The density is low,
# so that cells gather near their ports and bank pins rather than spread
# along the strips.
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# TIMING AFTER GLOBAL PLACEMENT
estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/common/save_stage.tcl
