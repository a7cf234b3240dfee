# CLOCKS
# The period is the speed grade's, set by make.
create_clock -name clk -period $::env(CLOCK_PERIOD) [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BANK RESPONSE
# The bank's response leaves it by 3.8 ns, its own budget. tag_iso and
# steer_enable are taken to arrive 1 ns after the edge, from sequencer
# registers beside the snoop unit.
set_input_delay -clock clk -max 3.8 [get_ports {bank_snp_rsp_valid bank_snp_rsp_data[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {bank_snp_rsp_valid bank_snp_rsp_data[*]}]
set_input_delay -clock clk -max 1.0 [get_ports {tag_iso steer_enable rst_n}]
set_input_delay -clock clk -min 0.0 [get_ports {tag_iso steer_enable rst_n}]
set_output_delay -clock clk -max 3.0 [get_ports bank_snp_valid]
set_output_delay -clock clk -min 0.0 [get_ports bank_snp_valid]

# SNOOP PORT
set_input_delay -clock clk -max 4.5 [get_ports {snoop_req_valid snoop_req_data[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {snoop_req_valid snoop_req_data[*]}]
set_output_delay -clock clk -max 4.5 [get_ports {snoop_req_ready snoop_rsp_valid snoop_rsp_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {snoop_req_ready snoop_rsp_valid snoop_rsp_data[*]}]
