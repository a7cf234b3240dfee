source flow/common/load_stage.tcl
source flow/common/spare_cells.tcl

# SPARE CELLS
# Clusters beside the units where a change is likeliest: three beside each
# bank's guard, one beside the sequencer, one beside each core port and each
# data-array command port. A cluster in each bank's crossbar and one beside
# the configuration registers in the west end cover the rest. All take the
# functional clock behind the clock mux.
set clock_net [get_nets -of_objects [get_pins u_clock_mux.u_mux/X]]
set clock_net [$::spare_block findNet [get_full_name $clock_net]]
set mix $::env(SPARE_MIX)

# The guard's clusters stand apart along the row through its clamp-enable
# registers, so that the copies of such a register that an ECO builds from
# flops of two clusters, beside the register itself, keep the spacing of
# lane copies. Centred on the guard's cells as a whole, the clusters once
# left a register between two of them, too near both.
foreach bank {0 1 2 3} {
    lassign [spare_centre "g_south\\\[$bank\\\].u_guard.iso_*q*"] x y
    foreach copy {a b c} offset $::env(GUARD_SPARE_OFFSETS) {
        spare_cluster guard${bank}_$copy [expr {$x + $offset}] $y $clock_net $mix
    }
    lassign [spare_centre "g_core\\\[$bank\\\].u_core_port.*"] x y
    spare_cluster core_port$bank $x $y $clock_net $mix
    lassign [spare_centre "g_south\\\[$bank\\\].u_dcmd_port.*"] x y
    spare_cluster dcmd_port$bank $x $y $clock_net $mix
    lassign [spare_centre "g_crossbar\\\[$bank\\\].*"] x y
    spare_cluster crossbar$bank $x $y $clock_net $mix
}
lassign [spare_centre "u_power_seq.*"] x y
spare_cluster sequencer $x $y $clock_net $mix
lassign [spare_centre "u_config.*"] x y
spare_cluster west $x $y $clock_net $mix
spare_report $::env(RESULTS)/reports/spare_cells.rpt

source flow/common/save_stage.tcl
