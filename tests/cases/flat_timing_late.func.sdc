source constraints/l2t_top.func.sdc

# Setup uncertainty far beyond the worst path's slack, so every setup check
# of clk fails
set_clock_uncertainty -setup 5.0 [get_clocks clk]
