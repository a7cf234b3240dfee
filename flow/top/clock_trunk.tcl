# CLOCK TRUNK
# clk leaves the mux at the north centre for five taps along the north strip:
# one above each bank's clock pin, at its domain clock gate, and one at the
# centre of the west end's clock pins. A spine buffer sits at the centre of
# the tap span, and an arm of equal stages runs from it to each tap. Every
# arm has the same length, the longest tap's distance from the spine, so an
# arm to a nearer tap runs past it and turns back. Each stage then drives the
# same wire into the same cell, and every tap sees the same delay at every
# corner. The tree builder works below the taps only.
set block [ord::get_db_block]
set trunk_buffer $::env(TOP_TRUNK_BUFFER)
set trunk_segment $::env(TOP_TRUNK_SEGMENT)

set root_pin [get_pins u_clock_mux.u_mux/X]
set root_net [sta::sta_to_db_net [get_nets -of_objects $root_pin]]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc iterm_x {iterm} {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# TAPS
# The west end holds every sink west of bank 0.
set bank0_x0 [[[$block findInst u_bank0] getBBox] xMin]
set taps {}
foreach bank {0 1 2 3} {
    set gate [lindex [get_cells "g_domain_clock\\\[$bank\\\].u_gate.u_icg"] 0]
    set gate_clock [[sta::sta_to_db_inst $gate] findITerm CLK]
    if {[$gate_clock getNet] ne $root_net} {
        error "clock trunk: the domain clock gate of bank $bank is not on [$root_net getName]"
    }
    dict set taps bank$bank [iterm_x $gate_clock]
}
set west_sum 0
set west_count 0
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set x [iterm_x $iterm]
    if {$x < $bank0_x0} {
        set west_sum [expr {$west_sum + $x}]
        incr west_count
    }
}
if {$west_count == 0} {
    error "clock trunk: no clock pin west of bank 0"
}
dict set taps west [expr {$west_sum / $west_count}]

# SINKS BY TAP
# Each clock pin joins the tap nearest along the strip, and the west end's
# pins join the west tap.
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set x [iterm_x $iterm]
    if {$x < $bank0_x0} {
        set nearest west
    } else {
        set nearest {}
        set best {}
        foreach bank {0 1 2 3} {
            set distance [expr {abs($x - [dict get $taps bank$bank])}]
            if {$best eq {} || $distance < $best} {
                set best $distance
                set nearest bank$bank
            }
        }
    }
    dict lappend sinks $nearest [sta::db_to_sta_pin $iterm]
}

# SPINE AND ARMS
set tap_xs [dict values $taps]
set centre [expr {([tcl::mathfunc::min {*}$tap_xs] + [tcl::mathfunc::max {*}$tap_xs]) / 2}]
set arm_length 0
foreach x $tap_xs {
    set arm_length [tcl::mathfunc::max $arm_length [expr {abs($x - $centre)}]]
}
set stages [expr {max(1, int(ceil(double($arm_length) / [ord::microns_to_dbu $trunk_segment])))}]
set step [expr {double($arm_length) / $stages}]
set bank_top [[[$block findInst u_bank0] getBBox] yMax]
set core_top [[$block getCoreArea] yMax]
set trunk_y [expr {($bank_top + $core_top) / 2}]
puts [format "clock trunk: spine at x %.1f um, arms of %.1f um in %d stages of %.1f um, at y %.1f um" \
    [microns $centre] [microns $arm_length] $stages [microns $step] [microns $trunk_y]]

proc trunk_location {x y} {
    list [microns $x] [microns $y]
}

set all_sinks [concat {*}[dict values $sinks]]
set spine [insert_buffer -buffer_cell $trunk_buffer -load_pins $all_sinks -location [trunk_location $centre $trunk_y] \
    -buffer_name clk_spine_ -net_name clk_spine_net_]
set trunk_cells [list [get_full_name $spine]]
set trunk_nets [list [get_full_name [get_nets -of_objects [get_pins -of_objects $spine -filter "direction == output"]]]]

# An arm to a tap nearer than the arm's length runs past the tap by half
# the difference and turns back. Each stage buffer stands one step further
# along that path, and the last one is the tap.
set tap_nets {}
dict for {tap x} $taps {
    set distance [expr {abs($x - $centre)}]
    set direction [expr {$x >= $centre ? 1 : -1}]
    set turn [expr {$x + $direction * ($arm_length - $distance) / 2.0}]
    set outward [expr {abs($turn - $centre)}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$stage * $step}]
        if {$along <= $outward} {
            set stage_x [expr {$centre + $direction * $along}]
        } else {
            set stage_x [expr {$turn - $direction * ($along - $outward)}]
        }
        set name clk_trunk_${tap}_${stage}_
        set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [dict get $sinks $tap] \
            -location [trunk_location $stage_x $trunk_y] -buffer_name $name -net_name ${name}net_]
        set net [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
        lappend trunk_cells [get_full_name $buffer]
        if {$stage < $stages} {
            lappend trunk_nets $net
        } else {
            dict set tap_nets $tap $net
        }
    }
    puts [format "clock trunk: tap %s at x %.1f um, %d clock pins, arm turns at x %.1f um" $tap \
        [microns $x] [llength [dict get $sinks $tap]] [microns $turn]]
}

# BRANCHES
# At each bank's tap the domain clock gate stays on the trunk, and a branch
# buffer beside it drives the top's clock pins. Behind the branch, the
# registers that no clock gate of the top's serves get a buffer of their own,
# which stands in their tree where a clock gate stands in a gated one. The
# tree builder then sees no bank behind a gate, and every group of registers
# starts at one cell that can take its own delay.
set bank_bottom [[[$block findInst u_bank0] getBBox] yMin]
set branch_nets {}
set group_nets {}
dict for {tap net} $tap_nets {
    set tap_net [sta::sta_to_db_net [get_nets $net]]
    set loads {}
    set registers {}
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match {g_domain_clock*} [$inst getName]]} continue
        lappend loads [sta::db_to_sta_pin $iterm]
        if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            set strip [expr {[[$iterm getBBox] yMax] < $bank_bottom ? "south" : "north"}]
            dict lappend registers $strip [sta::db_to_sta_pin $iterm]
        }
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]]
    lassign [$driver getLocation] x y
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [trunk_location $x $y] \
        -buffer_name clk_branch_$tap -net_name clk_branch_${tap}_net]
    lappend trunk_cells [get_full_name $buffer]
    lappend trunk_nets $net
    dict set branch_nets $tap [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    dict for {strip pins} $registers {
        set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $pins -location [trunk_location $x $y] \
            -buffer_name clk_registers_${tap}_${strip}_ -net_name clk_registers_${tap}_${strip}_net_]
        dict set group_nets $tap$strip [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    }
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
