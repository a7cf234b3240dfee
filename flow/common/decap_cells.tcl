# DECAP CELLS ACROSS A REPAIR
# The post-route repair removes every spacer cell, decap cells too, so that
# its buffers can take any free site. The decap cells are recorded first and
# put back where no cell has taken their sites since, ahead of the router,
# whose wires from the first route already keep clear of them. Sites that the
# repair took get plain fill after routing, like every gap narrower than a
# decap cell, so that no decap cell goes in under finished wires.

proc record_decap_cells {masters} {
    set records {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $masters} {
            lappend records [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $records
}

proc restore_decap_cells {records} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    # Sites held by cells, row by row
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box getDY] != $row_height} continue
        set y [$box yMin]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
            set taken($y,$x) 1
        }
    }

    set restored 0
    set dropped 0
    foreach record $records {
        lassign $record name master_name x y orient
        set master [$db findMaster $master_name]
        set free 1
        for {set site_x $x} {$site_x < $x + [$master getWidth]} {incr site_x $site_width} {
            if {[info exists taken($y,$site_x)]} {
                set free 0
                break
            }
        }
        if {!$free} {
            incr dropped
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    global_connect
    puts "decap cells: $restored put back, $dropped gave their sites to the repair"
    return [list $restored $dropped]
}

proc count_decap_cells {masters} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            incr count
        }
    }
    return $count
}
