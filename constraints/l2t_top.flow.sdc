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

# The same mean came 0.09 ns earlier at slow in the 133 MHz grade, which
# left data-array outputs 0.03 ns short in flat timing. Layout repairs
# output setup 0.15 ns beyond the budget.
set ::output_setup_margin 0.15
source constraints/l2t_top.func.sdc

# Scan enable, a west-edge control. Sign-off holds it in every mode, and it
# switches only between shifts, which the 40 ns scan clock paces. Layout
# leaves it free for the shift paths' hold repair, so it is timed here to a
# clock of the scan period on the functional clock's port, exclusive with clk
# and with the budget of the other scan pins. Its hold is kept, and repair
# spends nothing on a setup at the functional period that never occurs.
create_clock -name scan_shift_clk -period 40.0 -add [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_shift_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_shift_clk]
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_shift_clk]
set ::exclusive_clock_pair {clk scan_shift_clk}
set shift_outside [at_mean_arrival scan_shift_clk]
set_input_delay {*}$shift_outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$shift_outside -min 0.0 [get_ports scan_en]

# Room for the metal-only ECO of the clamp enables. It puts each guard's
# iso_q and iso_ctl_q in three copies in spare flops and votes them with
# spare gates, which adds about 0.9 ns to the paths from those registers (a
# slower flop and two gate levels). With 0.8 ns kept, flat timing at 7.5 ns
# read the vote into the snoop unit's response gate 0.023 ns short, so
# layout keeps 1.0 ns in hand on them.
set eco_vote_room 1.0
set_max_delay [expr {$::env(CLOCK_PERIOD) - $eco_vote_room}] \
    -from [get_cells {g_south[*].u_guard.iso_q* g_south[*].u_guard.iso_ctl_q*}]

# The copies' data inputs join the last net into iso_q and iso_ctl_q. In the
# first layout with decap cells they took the path from the power sequencer
# to bank 3's iso_q to -0.024 ns at 7.5 ns in sign-off, so the repair on
# extracted routes keeps ECO_COPY_ROOM in hand on the paths into them too.
# Only that stage reads it; the earlier stages were closed without it.
if {[info exists ::env(ECO_COPY_ROOM)]} {
    set_max_delay [expr {$::env(CLOCK_PERIOD) - $::env(ECO_COPY_ROOM)}] -from [get_clocks clk] \
        -to [get_cells {g_south[*].u_guard.iso_q* g_south[*].u_guard.iso_ctl_q*}]
}

# Slew limit for layout. Weak buffers on the long strip wires left 1.5 ns
# edges, which the sign-off's max-RC extraction made slower than the repair
# had seen, so layout keeps every edge under 0.6 ns.
set_max_transition 0.6 [current_design]
