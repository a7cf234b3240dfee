# CLOCKS
# The period is the speed grade's, set by make.
create_clock -name clk -period $::env(CLOCK_PERIOD) [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BANK COMMAND
# The bank's command leaves it by 5.3 ns, its own budget. tag_iso is taken
# to arrive 3 ns after the edge, from a sequencer register in the west end.
set_input_delay -clock clk -max 5.3 [get_ports {bank_dcmd_valid bank_dcmd_data[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {bank_dcmd_valid bank_dcmd_data[*]}]
set_input_delay -clock clk -max 3.0 [get_ports {tag_iso rst_n}]
set_input_delay -clock clk -min 0.0 [get_ports {tag_iso rst_n}]

# PORT
set_output_delay -clock clk -max 3.8 [get_ports {port_valid port_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {port_valid port_data[*]}]
set_output_delay -clock clk -max 4.0 [get_ports busy]
set_output_delay -clock clk -min 0.0 [get_ports busy]
