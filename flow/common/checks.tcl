# CONSTRAINT QUERIES
# Object queries are watched while the constraints are read, so that a
# constraint whose name matches nothing stops the stage.
set ::unmatched_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::unwatched_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::unwatched_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched_queries "QUERY $args"
        }
        return $found
    }]
}

proc check_constraint_queries {} {
    foreach query $::unmatched_queries {
        puts "CHECK FAIL constraint matches nothing: $query"
    }
    if {[llength $::unmatched_queries]} {
        error "[llength $::unmatched_queries] constraint queries match nothing"
    }
    puts "CHECK PASS every constraint query matches"
}

# UNCONSTRAINED ENDPOINTS
# A layout constraint file that gives the registers a second clock on
# purpose, exclusive with the first, sets ::exclusive_clock_pair, and the
# registers that both clocks reach are then not counted as a gap.
proc check_constraints {} {
    if {[info exists ::exclusive_clock_pair]} {
        set complete [check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints \
                          -loops -clock_gating]
    } else {
        set complete [check_setup -verbose]
    }
    if {!$complete} {
        error "the constraints leave ports, clocks or endpoints untimed"
    }
    puts "CHECK PASS no unconstrained endpoint, missing port delay or unclocked register"
}

# MACRO PLACEMENT
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name lies outside the die"
        }
        lassign [$macro getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
                [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach fault $faults {
        puts "CHECK FAIL macro: $fault"
    }
    if {[llength $faults]} {
        error "illegal macro placement"
    }
    puts "CHECK PASS [llength $macros] macros fixed, inside the die, on grid, apart"
}

# SUPPLY PINS
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach pin [lrange $open 0 19] {
        puts "CHECK FAIL supply pin on no net: $pin"
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected"
    }
    puts "CHECK PASS every supply pin is on a net"
}
