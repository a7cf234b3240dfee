# PORT NAMES
# Buses by their name without the bit, each with its bits in ascending order
set block [ord::get_db_block]
set scalar_ports {}
set bus_bits {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
        dict lappend bus_bits $bus $bit
    } else {
        dict set scalar_ports [$bterm getName] 1
    }
}

# A group lists ports and buses. A name that is no port, or a bus with a gap
# in its bits, stops the stage.
proc group_ports {names} {
    global scalar_ports bus_bits
    set bits {}
    set entries {}
    foreach name $names {
        if {[dict exists $scalar_ports $name]} {
            lappend bits $name
            lappend entries $name
        } elseif {[dict exists $bus_bits $name]} {
            set indices [lsort -integer [dict get $bus_bits $name]]
            set last [expr {[llength $indices] - 1}]
            if {[lindex $indices 0] != 0 || [lindex $indices end] != $last} {
                error "bus $name has bits $indices, not 0 to $last"
            }
            foreach index $indices {
                lappend bits "$name\[$index\]"
            }
            lappend entries "$name\[0:$last\]"
        } else {
            error "pin group names $name, which is no port"
        }
    }
    return [list $bits $entries]
}

# TRACKS
# Origin and step of each pin layer's tracks across the edge, in DBU
lassign $::env(TOP_PIN_LAYERS) horizontal_layer vertical_layer
set tech [ord::get_db_tech]
set vertical_tracks [[$block findTrackGrid [$tech findLayer $vertical_layer]] getGridX]
set horizontal_tracks [[$block findTrackGrid [$tech findLayer $horizontal_layer]] getGridY]
set track(x) [expr {[lindex $vertical_tracks 1] - [lindex $vertical_tracks 0]}]
set track(y) [expr {[lindex $horizontal_tracks 1] - [lindex $horizontal_tracks 0]}]
set track_origin(x) [expr {[lindex $vertical_tracks 0] % $track(x)}]
set track_origin(y) [expr {[lindex $horizontal_tracks 0] % $track(y)}]

# GROUP PLACEMENT
# The group is centred on a point along its edge, and its first pin is
# rounded to the nearest track. The pitch is signed. The west groups run
# from the north down, so theirs is negative. Each group is written to the
# pin plan as it is placed.
set placed_ports {}
lassign $::env(TOP_PIN_SIZE) pin_width pin_length
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set plan [open $::env(RESULTS)/reports/pin_plan.txt w]
puts $plan "# Pin table of the specification (group, edge, layer, first pin and pitch in um, ports in order),\
    written by flow/top/pins.tcl and held against the DEF by scripts/check_top_pins.py"

proc place_group {group edge centre pitch span names} {
    global placed_ports pin_width pin_length die_width die_height plan track track_origin
    global horizontal_layer vertical_layer
    lassign [group_ports $names] ports entries
    if {![llength $ports]} {
        error "group $group has no port"
    }
    set axis [expr {$edge eq "west" ? "y" : "x"}]
    set layer [expr {$edge eq "west" ? $horizontal_layer : $vertical_layer}]
    set pitch [ord::microns_to_dbu $pitch]
    if {$pitch % $track($axis) || ($pitch == 0 && [llength $ports] > 1)} {
        error "pitch of group $group is no whole number of $layer tracks"
    }
    set length [expr {abs($pitch) * ([llength $ports] - 1)}]
    if {$length > [ord::microns_to_dbu $span]} {
        error "group $group takes [ord::dbu_to_microns $length] um, more than its $span um"
    }
    set start [expr {[ord::microns_to_dbu $centre] - $pitch * ([llength $ports] - 1) / 2.0}]
    set first [expr {$track_origin($axis) + round(($start - $track_origin($axis)) / double($track($axis))) * $track($axis)}]

    set position $first
    foreach port $ports {
        if {[dict exists $placed_ports $port]} {
            error "port $port is in groups [dict get $placed_ports $port] and $group"
        }
        set along [ord::dbu_to_microns $position]
        switch $edge {
            north {
                set location "$along [expr {$die_height - $pin_length / 2.0}]"
                set size "$pin_width $pin_length"
            }
            south {
                set location "$along [expr {$pin_length / 2.0}]"
                set size "$pin_width $pin_length"
            }
            west {
                set location "[expr {$pin_length / 2.0}] $along"
                set size "$pin_length $pin_width"
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        dict set placed_ports $port $group
        incr position $pitch
    }
    puts $plan [format "%s %s %s %.2f %.2f %s" $group $edge $layer [ord::dbu_to_microns $first] \
        [ord::dbu_to_microns $pitch] [join $entries]]
    puts "pins $group: [llength $ports] on the $edge edge from [ord::dbu_to_microns $first] um at\
        [ord::dbu_to_microns $pitch] um"
}

# NORTH AND SOUTH EDGES
# The clock pin stands at the north centre, over the clock mux. Each core's
# group keeps to a window over the middle of its bank. Free to use the
# bank's whole width, the pins of cores 1 and 2 and their port logic
# gathered at the die's centre, where every crossbar wire passes too, and
# global routing overflowed there.
place_group clk north [expr {$die_width / 2}] 0 0 clk
set bank_middles {}
foreach bank [lsort -integer [dict keys $banks]] {
    set bank_box [[dict get $banks $bank] getBBox]
    dict set bank_middles $bank [ord::dbu_to_microns [expr {([$bank_box xMin] + [$bank_box xMax]) / 2}]]
}
dict for {bank middle} $bank_middles {
    place_group core$bank north $middle $::env(TOP_CORE_PIN_PITCH) $::env(TOP_CORE_PIN_SPAN) \
        [lmap name $::env(TOP_CORE_PINS) {string cat core $bank _ $name}]
}
dict for {bank middle} $bank_middles {
    place_group darray$bank south $middle $::env(TOP_COMMAND_PIN_PITCH) $::env(TOP_COMMAND_PIN_SPAN) \
        [lmap name $::env(TOP_COMMAND_PINS) {string cat darray $bank _ $name}]
}

# WEST EDGE
foreach {group names window} [list \
    snoop $::env(TOP_SNOOP_PINS) $::env(TOP_SNOOP_PIN_WINDOW) \
    control $::env(TOP_CONTROL_PINS) $::env(TOP_CONTROL_PIN_WINDOW) \
    scan $::env(TOP_SCAN_PINS) $::env(TOP_SCAN_PIN_WINDOW)] {
    lassign $window south north
    place_group $group west [expr {($south + $north) / 2.0}] -$::env(TOP_WEST_PIN_PITCH) \
        [expr {$north - $south}] $names
}
close $plan

# UNPLACED PORTS
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed_ports [$bterm getName]]} {
        error "port [$bterm getName] is in no pin group"
    }
}
puts "pins: [dict size $placed_ports] ports placed in groups"
