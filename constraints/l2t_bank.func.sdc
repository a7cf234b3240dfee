# CLOCKS
# The period is the speed grade's, set by make and by each sign-off mode.
create_clock -name clk -period $::env(CLOCK_PERIOD) [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/l2t_bank.common.sdc

# PORT BUDGETS
# Each port's delay is the top's share of the cycle. A register 0.5 mm above
# the bank needs about 1.2 ns for clock to output, wire and buffers, and a
# register in the west end about 3.0 ns for up to 5.7 mm at 0.32 ns/mm. Each
# output also passes one clamp gate. The rest of the margin stays with the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request, snoop and credit inputs from the north strip
set_input_delay {*}$outside -max 3.0 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs

# Results and credits to the north strip
set_output_delay {*}$outside -max 3.0 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# Data-array commands to the south strip
set_output_delay {*}$outside -max 3.0 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# Walker requests from their registers beside the bank. In the top's layout
# they arrived between 0.13 ns (fast) and 0.9 ns (slow) after the bank's
# registers' clock.
set_input_delay {*}$outside -max 2.0 $walk_inputs
set_input_delay {*}$outside -min 0.1 $walk_inputs

# Control and injection inputs from the west end, up to 5.7 mm away. In the
# top's layout they arrived between 0.25 ns (fast, bank 0) and 4.2 ns (slow,
# bank 3) after the bank's registers' clock. Their earliest arrival lets the
# SRAMs' write inputs keep fewer hold delay cells.
set_input_delay {*}$outside -max 4.5 $control_inputs
set_input_delay {*}$outside -min 0.2 $control_inputs

# Reset, to the lanes' reset synchronizers
set_input_delay {*}$outside -max 4.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Snoop responses and status to the west end
set_output_delay {*}$outside -max 4.5 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# Scan pins, idle in this mode but timed like the west end
set_input_delay {*}$outside -max 4.5 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.5 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
