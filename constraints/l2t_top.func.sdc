# CLOCKS
# The period is the speed grade's, set by make and by each sign-off mode.
create_clock -name clk -period $::env(CLOCK_PERIOD) [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Functional mode holds the test controls low and the scan clock still.
set_case_analysis 0 [get_ports test_mode]
# The layout flow leaves the scan enable free, so that the shift paths get
# their hold repair on the same tree (see l2t_top.flow.sdc).
if {![info exists ::scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en] ;# no shift
}
set_case_analysis 0 [get_ports scan_clk] ;# scan clock stopped

source constraints/l2t_top.common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# Layout may ask for hold margin on the inputs and setup margin on the
# outputs (see l2t_top.flow.sdc).
if {![info exists ::input_hold_margin]} {
    set ::input_hold_margin 0.0
}
if {![info exists ::output_setup_margin]} {
    set ::output_setup_margin 0.0
}
set input_min [expr {-$::input_hold_margin}]
proc output_max {budget} {
    expr {$budget + $::output_setup_margin}
}

# Core ports
set_input_delay {*}$outside -max 3.3 $core_inputs
set_input_delay {*}$outside -min $input_min $core_inputs
set_output_delay {*}$outside -max [output_max 3.3] $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Snoop port
set_input_delay {*}$outside -max 4.5 $snoop_inputs
set_input_delay {*}$outside -min $input_min $snoop_inputs
set_output_delay {*}$outside -max [output_max 4.5] $snoop_outputs
set_output_delay {*}$outside -min 0.0 $snoop_outputs

# Data-array command ports
set_output_delay {*}$outside -max [output_max 3.8] $darray_outputs
set_output_delay {*}$outside -min 0.0 $darray_outputs

# Power-off acknowledge
set_output_delay {*}$outside -max [output_max 3.3] $power_outputs
set_output_delay {*}$outside -min 0.0 $power_outputs

# Scan pins, idle in this mode
set_input_delay {*}$outside -max 3.3 $scan_inputs
set_input_delay {*}$outside -min $input_min $scan_inputs
set_output_delay {*}$outside -max [output_max 3.3] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# ASYNCHRONOUS INPUTS
# These inputs get a delay of 0 only so that they count as timed ports. The
# bounds below replace their setup checks and remove their hold checks. The
# delay counts from the ideal clock edge, with no reference pin, so that each
# bound covers the wire from the pin alone.
set_input_delay -clock clk 0.0 $async_inputs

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

# tag_pwr_good feeds a two-flop synchronizer and sets the four banks' copies
# of the loss flag without a clock. The bound keeps its wires to all of them
# short, so a fall sets the copies within 4 ns of each other.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports tag_pwr_good]
# Neither the synchronizer's sample nor the flag's set has a hold relation to clk.
set_false_path -hold -from [get_ports tag_pwr_good]
