# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# The top's timing view is written without these drivers, because the chip
# times its own drivers into the block's pins.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# PORT GROUPS
# Core ports on the north edge, each above its bank
set core_inputs [get_ports {core*_req_valid core*_req_data[*]}]
set core_outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_data[*]}]

# Snoop port on the west edge
set snoop_inputs [get_ports {snoop_req_valid snoop_req_data[*]}]
set snoop_outputs [get_ports {snoop_req_ready snoop_rsp_valid snoop_rsp_data[*]}]

# Data-array command ports on the south edge, each under its bank
set darray_outputs [get_ports {darray*_cmd_valid darray*_cmd_data[*]}]

# Power board handshake and reset on the west edge. The inputs are
# asynchronous to both clocks.
set async_inputs [get_ports {rst_n tag_pwr_good tag_pwr_off_req}]
set power_outputs [get_ports tag_pwr_off_ack]

# Scan chains on the west edge
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# BANK OUTPUTS
# A bank drives bit 7 of its snoop response low, since the snoop unit gives
# the error code itself, and the bank's timing view has no arc to that pin.
set_case_analysis 0 [get_pins {u_bank*/snp_rsp_data[7]}]
