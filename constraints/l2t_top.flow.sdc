# LAYOUT FLOW
# Layout is timed in the functional mode with the scan enable free, so that
# the shift paths between the top's scan flops, clocked by the same tree
# behind the clock mux, get hold repair. Sign-off times each mode alone.
set ::scan_enable_free 1

# The ports' budgets count from the mean clock arrival of the top's own
# registers. Across the hierarchy that mean takes in the banks' registers as
# well, and at the fast corner in shift it came 63 ps earlier, which left
# input hold paths 13 ps short in flat timing. Layout repairs input hold
# 0.1 ns beyond the budget.
set ::input_hold_margin 0.1
source constraints/l2t_top.func.sdc

# Scan enable, a west-edge control
set_input_delay {*}$outside -max 3.3 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# Slew limit for layout. Weak buffers on the long strip wires left 1.5 ns
# edges, which the sign-off's max-RC extraction made slower than the repair
# had seen, so layout keeps every edge under 0.6 ns.
set_max_transition 0.6 [current_design]
