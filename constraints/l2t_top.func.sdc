# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The loss flag is clocked by the falling tag_pwr_good through its own clock
# mux. This clock is named only so that the flag counts as a timed register.
# Both directions between it and clk are bounded under LOSS FLAG.
create_clock -name loss_clk -period 8.333 [get_pins {u_power_seq.u_loss_clock_mux.u_mux/X}]

# MODE
# Functional mode holds the test controls low and the scan clock still.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en] ;# no shift
set_case_analysis 0 [get_ports scan_clk] ;# scan clock stopped

source constraints/l2t_top.common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core ports
set_input_delay {*}$outside -max 3.3 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 3.3 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Snoop port
set_input_delay {*}$outside -max 4.5 $snoop_inputs
set_input_delay {*}$outside -min 0.0 $snoop_inputs
set_output_delay {*}$outside -max 4.5 $snoop_outputs
set_output_delay {*}$outside -min 0.0 $snoop_outputs

# Data-array command ports
set_output_delay {*}$outside -max 3.8 $darray_outputs
set_output_delay {*}$outside -min 0.0 $darray_outputs

# Power-off acknowledge
set_output_delay {*}$outside -max 3.3 $power_outputs
set_output_delay {*}$outside -min 0.0 $power_outputs

# Scan pins, idle in this mode
set_input_delay {*}$outside -max 3.3 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 3.3 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# ASYNCHRONOUS INPUTS
# These inputs get a delay of 0 only so that they count as timed ports. The
# bounds below replace their setup checks and remove their hold checks.
set_input_delay {*}$outside 0.0 $async_inputs

# rst_n asserts at any time and is released through the reset synchronizer in
# the west end, so only its wire to the synchronizer is bounded.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer removes the release's relation to clk, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]

# tag_pwr_off_req is a level from the power board, sampled by a two-flop
# synchronizer in the west end. The bound keeps its wire short.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports tag_pwr_off_req]
# A level that the synchronizer samples has no hold check.
set_false_path -hold -from [get_ports tag_pwr_off_req]

# tag_pwr_good feeds a two-flop synchronizer and clocks the loss flag. The
# bound keeps its wire to the synchronizer short.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports tag_pwr_good]
# A level that the synchronizer samples has no hold check.
set_false_path -hold -from [get_ports tag_pwr_good]

# LOSS FLAG
# The flag closes every clamp at once, and must have done so within one
# cycle of clk.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks loss_clk] -to [get_clocks clk]
# The flag is set with no relation to clk, so its paths have no hold check.
set_false_path -hold -from [get_clocks loss_clk] -to [get_clocks clk]
# Its clear and scan data come from clk registers and get one cycle too.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks loss_clk]
# The clear is released long after the flag was set, so it has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks loss_clk]
