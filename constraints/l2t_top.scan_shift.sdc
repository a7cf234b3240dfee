# CLOCKS
# In shift the scan clock reaches the top's registers through the clock mux,
# and the banks' clock pins through the mux and the domain clock gates.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift holds test mode and the scan enable high, and the functional clock still.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en] ;# shift
set_case_analysis 0 [get_ports clk] ;# functional clock stopped

source constraints/l2t_top.common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# Functional ports, idle in this mode
set functional_inputs [concat $core_inputs $snoop_inputs]
set functional_outputs [concat $core_outputs $snoop_outputs $darray_outputs $power_outputs]
set_input_delay {*}$outside -max 10.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max 10.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# ASYNCHRONOUS INPUTS
# These inputs get a delay of 0 only so that they count as timed ports. The
# bounds below replace their setup checks and remove their hold checks. The
# delay counts from the ideal clock edge, with no reference pin, so that each
# bound covers the wire from the pin alone.
set_input_delay -clock scan_clk 0.0 $async_inputs

# In test mode rst_n reaches every register's reset directly, past the
# synchronizers. It stays high through a shift, and the bound keeps its
# assertion within half a scan cycle everywhere.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# Its release is not timed against scan_clk, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# tag_pwr_off_req is a level sampled by a two-flop synchronizer, idle in shift.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports tag_pwr_off_req]
# A level that the synchronizer samples has no hold check.
set_false_path -hold -from [get_ports tag_pwr_off_req]

# tag_pwr_good feeds a two-flop synchronizer. In test mode the asynchronous
# set of the loss-flag copies is off, and the copies shift with the scan clock.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports tag_pwr_good]
# A level that the synchronizer samples has no hold check.
set_false_path -hold -from [get_ports tag_pwr_good]
