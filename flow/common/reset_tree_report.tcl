# RESET TREE REPORT
# For each reset root that drives more than the tree fanout: its pins, the
# buffers on the deepest path, the buffers in all, and the latest arrival at
# the pins after the root's own, at the corner that is loaded first.
proc report_reset_trees {file_name fanout} {
    set block [ord::get_db_block]
    array set sinks {}
    array set depths {}
    array set buffers {}
    foreach inst [$block getInsts] {
        foreach name {RESET_B SET_B} {
            set sink [$inst findITerm $name]
            if {$sink eq "NULL" || $sink eq "" || [$sink getNet] eq "NULL"} continue
            set net [$sink getNet]
            set depth 0
            set path {}
            while {1} {
                set driver {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver $iterm
                    }
                }
                if {$driver eq {}} break
                set driver_inst [$driver getInst]
                if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]] || [$driver_inst isFixed]} break
                lappend path [$driver_inst getName]
                incr depth
                set net [[$driver_inst findITerm A] getNet]
            }
            if {$driver eq {}} continue
            set root [[$driver getInst] getName]/[[$driver getMTerm] getName]
            set root_iterm($root) $driver
            lappend sinks($root) $sink
            if {![info exists depths($root)] || $depth > $depths($root)} {
                set depths($root) $depth
            }
            if {![info exists buffers($root)]} {
                set buffers($root) {}
            }
            foreach buffer $path {
                dict set buffers($root) $buffer 1
            }
        }
    }

    set file [open $file_name w]
    puts $file [format "%-44s %6s %6s %8s %10s %10s %9s" root pins depth buffers "min (ns)" "max (ns)" "skew (ns)"]
    foreach root [lsort [array names sinks]] {
        if {[llength $sinks($root)] <= $fanout} continue
        if {[string match sg13g2_tie* [[[$root_iterm($root) getInst] getMaster] getName]]} continue
        set start [get_property [sta::db_to_sta_pin $root_iterm($root)] arrival_max]
        set arrivals {}
        foreach sink $sinks($root) {
            lappend arrivals [expr {[get_property [sta::db_to_sta_pin $sink] arrival_max] - $start}]
        }
        set least [tcl::mathfunc::min {*}$arrivals]
        set most [tcl::mathfunc::max {*}$arrivals]
        puts $file [format "%-44s %6d %6d %8d %10.3f %10.3f %9.3f" $root [llength $sinks($root)] $depths($root) \
            [dict size $buffers($root)] $least $most [expr {$most - $least}]]
    }
    close $file
}
