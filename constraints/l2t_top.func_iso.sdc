# MODE
# The isolated domain is timed with both clamp enables of every bank at 1, so
# that every bank output is blocked. Each enable leaves its bank's guard
# through a kept buffer, whose output is held here.
set_case_analysis 1 [get_pins {*u_guard.u_tag_iso_buffer.u_cell/X}]
set_case_analysis 1 [get_pins {*u_guard.u_tag_iso_ctl_buffer.u_cell/X}]

source constraints/l2t_top.func.sdc
