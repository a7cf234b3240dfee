# RESET TREES
# A reset mux drives the reset pins of registers spread over the whole level
# (each of the bank's lanes, or the top's block reset). Left to timing repair,
# such a net became a chain of up to 55 buffers, whose far end set the
# level's worst recovery check. The synthesized buffers behind each reset
# root are therefore removed, and a tree is planned over the placed pins: the
# pins are split in halves across the longer side of their spread until a
# group fits one buffer's fanout, and the buffers of one level are grouped
# the same way for the next, up to one buffer that the root drives.
# Every pin then sits at the same depth, and each buffer is placed at the
# centre of its group. The tree's nets and buffers are kept from later
# repair, which resized them and chained the root's wire to the top.
set block [ord::get_db_block]
set tree_fanout $::env(RESET_TREE_FANOUT)
set leaf_buffer $::env(RESET_TREE_LEAF_BUFFER)
set trunk_buffer $::env(RESET_TREE_BUFFER)
set reset_pins {RESET_B SET_B}

proc is_plain_buffer {inst} {
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isFixed]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The fewest groups of at most FANOUT items {iterm x y}, of even sizes, made
# by cutting each set across the longer side of its spread.
proc split_groups {items fanout} {
    set count [llength $items]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set first_groups [expr {$groups / 2}]
    set cut [expr {($count * $first_groups + $groups / 2) / $groups}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
           [split_groups [lrange $sorted $cut end] $fanout]
}

# ROOTS
# Every reset pin is traced back through plain buffers to the first other
# driver, which is the root of its tree.
array set root_sinks {}
array set root_buffers {}
foreach inst [$block getInsts] {
    foreach name $reset_pins {
        set sink [$inst findITerm $name]
        if {$sink eq "NULL" || $sink eq "" || [$sink getNet] eq "NULL"} continue
        set net [$sink getNet]
        set buffers {}
        while {1} {
            set driver [net_driver $net]
            if {$driver eq {} || ![is_plain_buffer [$driver getInst]]} break
            lappend buffers [[$driver getInst] getName]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$driver eq {}} continue
        set root [[$driver getInst] getName]/[[$driver getMTerm] getName]
        lappend root_sinks($root) [list [$inst getName] $name]
        foreach buffer $buffers {
            set root_buffers($root,$buffer) 1
        }
    }
}

# A tie cell is no reset root: its pins never see a release.
set roots {}
foreach root [lsort [array names root_sinks]] {
    set root_master [[[$block findInst [lindex [split $root /] 0]] getMaster] getName]
    if {[llength $root_sinks($root)] > $tree_fanout && ![string match sg13g2_tie* $root_master]} {
        lappend roots $root
    }
}
if {[llength $roots] == 0} {
    error "reset trees: no reset root drives more than $tree_fanout pins"
}

# SYNTHESIZED BUFFERS
set removed {}
foreach key [array names root_buffers] {
    lassign [split $key ,] root buffer
    if {$root in $roots} {
        lappend removed $buffer
    }
}
set removed [lsort -unique $removed]
if {[llength $removed] > 0} {
    set removed_cells [get_cells $removed]
    if {[llength $removed_cells] != [llength $removed]} {
        error "reset trees: [llength $removed] buffers to remove, [llength $removed_cells] found"
    }
    remove_buffers {*}$removed_cells
}
puts "reset trees: [llength $roots] roots, [llength $removed] synthesized buffers removed"

# TREES
set tree_nets {}
set tree_cells {}
set tree_number 0
foreach root $roots {
    set items {}
    foreach sink $root_sinks($root) {
        lassign $sink inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [pin_location $iterm] x y
        lappend items [list $iterm $x $y]
    }
    set sink_count [llength $items]
    set level 0
    set buffer_count 0
    while {[llength $items] > 1} {
        incr level
        set cell [expr {$level == 1 ? $leaf_buffer : $trunk_buffer}]
        set next {}
        set group_number 0
        foreach group [split_groups $items $tree_fanout] {
            set load_pins [lmap item $group {sta::db_to_sta_pin [lindex $item 0]}]
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            set name reset_tree${tree_number}_level${level}_${group_number}
            set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name ${name}_net]
            set inst [sta::sta_to_db_inst $buffer]
            set input [$inst findITerm A]
            lappend tree_nets [[[$inst findITerm X] getNet] getName]
            lappend tree_cells [$inst getName]
            lappend next [list $input $x $y]
            incr group_number
            incr buffer_count
        }
        set items $next
    }

    # The tree's top buffer is fed by a root buffer beside the root, so that
    # the root's other loads and their repair stay off the tree's path.
    set root_inst [$block findInst [lindex [split $root /] 0]]
    set root_box [$root_inst getBBox]
    set name reset_tree${tree_number}_root
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [list [sta::db_to_sta_pin [lindex $items 0 0]]] \
        -location [list [ord::dbu_to_microns [$root_box xMax]] [ord::dbu_to_microns [$root_box yMin]]] \
        -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $buffer]
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
    lappend tree_cells [$inst getName]
    incr buffer_count
    puts [format "reset tree %d from %s: %d pins, %d levels and a root buffer, %d buffers" \
        $tree_number $root $sink_count $level $buffer_count]
    incr tree_number
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_cells]
