source flow/common/load_stage.tcl
source flow/common/spare_cells.tcl

# VOTED COPIES
# Where synthesis built a guard register in three copies, the copies are
# placed apart along the row through the guard's centre and locked there, so
# that one particle cannot upset two of them. Each copy is written to a map,
# a line for each (bank, register, copy, instance), for the spacing check and
# the upset tests.
set copies [open $::env(RESULTS)/reports/copies.txt w]
foreach bank {0 1 2 3} {
    if {$::env(VOTED_REGISTERS) eq ""} break
    lassign [spare_centre "g_south\\\[$bank\\\].u_guard.*"] x y
    foreach register $::env(VOTED_REGISTERS) {
        foreach copy {0 1 2} offset $::env(COPY_OFFSETS) {
            set pattern "g_south\\\[$bank\\\].u_guard.$register\\\[$copy\\\]*"
            set matches {}
            foreach inst [$::spare_block getInsts] {
                if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                    lappend matches $inst
                }
            }
            if {[llength $matches] != 1} {
                error "voted copies: [llength $matches] registers match $pattern"
            }
            set inst [lindex $matches 0]
            spare_place $inst [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu $y]
            puts $copies "$bank $register $copy [string map {\\ {}} [$inst getName]]"
        }
    }
}
close $copies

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
