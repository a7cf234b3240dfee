source flow/common/load_stage.tcl

# CHECKS BEFORE PLACEMENT
# The top's scan pins stay open until the chains are stitched, so endpoints
# are checked after stitching.
check_macros
check_supplies

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that the outside
# driver and load see one cell. Clock and constant ports are left out, and
# the scan outputs, which the functional constraints hold at 0 but which
# switch in test mode, get theirs one by one.
buffer_ports -buffer_cell $::env(TOP_PORT_BUFFER)
foreach port [get_ports {scan_out[*]}] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {$driver eq "" || [string match "sg13g2_buf_*" [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _]
    insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net [get_nets -of_objects $port] \
        -buffer_name ${name}_buffer -net_name ${name}_gated
}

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
