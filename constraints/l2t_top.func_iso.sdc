# MODE
# The isolated domain is timed with both clamp enables at 1, so that every
# bank output is blocked. The loss flag is held at 1, because it sets both
# enables alone and, resetting to 0, keeps its sense through synthesis, where
# the two clamp registers, which reset to 1, are stored inverted.
set_case_analysis 1 [get_pins {u_power_seq.loss_flag*/Q}]

source constraints/l2t_top.func.sdc
