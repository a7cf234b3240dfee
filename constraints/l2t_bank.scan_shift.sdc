# CLOCKS
# In shift the bank's clock pin carries the scan clock through the top's clock mux.
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift holds test mode and the scan enable high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/l2t_bank.common.sdc

# PORT BUDGETS
# The top's scan pins take 10 ns outside the block, and the wire from its
# west edge to the farthest bank about 3 ns. Registers of the top that feed
# the other pins are closer, so one budget covers every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$outside -max 13.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 13.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# Functional inputs from the north strip and the west end
set_input_delay {*}$outside -max 13.0 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_input_delay {*}$outside -max 13.0 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# Functional outputs
set_output_delay {*}$outside -max 13.0 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs
set_output_delay {*}$outside -max 13.0 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs
set_output_delay {*}$outside -max 13.0 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs
