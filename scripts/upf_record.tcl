# Runs a UPF file with each command that the block's power intent uses
# recorded, and prints the record as JSON. Any other command stops the run
# with an error, so the check that reads the record never skips a command.
#   tclsh scripts/upf_record.tcl FILE.upf
package require json::write

set ::record {}

# options that take no value
set ::flags {-no_isolation -include_scope -no_shift -legal -illegal -update -complete}

proc json_list {items} {
    json::write array {*}[lmap item $items {json::write string $item}]
}

# One power state (-state NAME {OPTIONS}): its name, and its options with
# their values.
proc state_record {name body} {
    json::write object name [json::write string $name] options [options_record $body]
}

# The options of a command. -elements gives a list, -instance a list of
# pairs, -state a named power state; each flag is true; any other option is
# one string.
proc options_record {arguments} {
    set fields {}
    set states {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {$argument in $::flags} {
            lappend fields $argument true
            continue
        }
        if {[string index $argument 0] ne "-"} {
            lappend positional $argument
            continue
        }
        if {$index + 1 >= [llength $arguments]} {
            error "option $argument has no value"
        }
        set value [lindex $arguments [incr index]]
        switch -- $argument {
            -elements {lappend fields $argument [json_list $value]}
            -instance {lappend fields $argument [json::write array {*}[lmap pair $value {json_list $pair}]]}
            -state {
                if {$index + 1 >= [llength $arguments]} {
                    error "power state $value has no options"
                }
                lappend states [state_record $value [lindex $arguments [incr index]]]
            }
            default {lappend fields $argument [json::write string $value]}
        }
    }
    lappend fields positional [json_list $positional]
    lappend fields states [json::write array {*}$states]
    json::write object {*}$fields
}

foreach command {upf_version set_scope create_supply_port create_supply_net connect_supply_net
                 create_supply_set create_power_domain add_power_state set_level_shifter set_isolation} {
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::record [json::write object command [json::write string COMMAND] options [options_record $args]]
    }]
}

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh upf_record.tcl FILE.upf"
    exit 2
}
source [lindex $argv 0]
puts [json::write array {*}$::record]
