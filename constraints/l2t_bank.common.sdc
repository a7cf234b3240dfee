# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS, LOADS AND FANOUT
# The bank's timing view for the top is written without these drivers,
# because the top times its own drivers into the bank's pins.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# PORT GROUPS
# Registers of the north strip, directly above the bank
set north_inputs [get_ports {req_valid req_data[*] snp_valid snp_data[*] rsp_credit}]
set north_outputs [get_ports {req_credit rsp_valid rsp_core[*] rsp_data[*]}]

# Command registers of the south strip, under the bank's south pins
set south_outputs [get_ports {dcmd_valid dcmd_data[*]}]

# Walker, sequencer, configuration registers and snoop unit in the west end.
# The walker's request to each bank comes from registers of its own beside
# the bank.
set walk_inputs [get_ports {walk_valid walk_op[*] walk_way walk_set[*]}]
set control_inputs [get_ports {tag_wr_hold inj_enable inj_lane[*] inj_bit[*] inj_every stat_clear}]
set west_inputs [concat [get_ports rst_n] $walk_inputs $control_inputs]
set west_outputs [get_ports {walk_ready stat_repair_count[*] stat_upset stat_core_idle snp_rsp_valid snp_rsp_data[*]}]

# Scan pins, wired to the block's west edge
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
