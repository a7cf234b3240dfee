source flow/common/read_libraries.tcl
source flow/common/checks.tcl

# NETLIST AND CONSTRAINTS
read_verilog $::env(FLOW_INPUT)
link_design $::env(DESIGN)
read_sdc $::env(FLOW_SDC)
check_constraint_queries

# KEPT CELLS
# The clamp enables leave each bank's guard through kit buffers whose outputs
# the isolated mode's constraints hold, so no later step may remove or resize
# them.
set_dont_touch [get_cells {*u_guard.u_tag_iso_buffer.u_cell *u_guard.u_tag_iso_ctl_buffer.u_cell}]

# OUTLINE
# The core lies one margin inside the die, rounded down to whole rows and sites.
set width $::env(TOP_DIE_WIDTH)
set height $::env(TOP_DIE_HEIGHT)
set margin $::env(TOP_CORE_MARGIN)
initialize_floorplan -site CoreSite -die_area "0 0 $width $height" \
    -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set first_row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$first_row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$first_row getSite] getHeight]]
puts "core $core_x0 $core_y0 $core_x1 $core_y1 um"

# TRACKS
# Metal1 to Metal5 follow the cells' grid (0.48 um across, 0.42 um up).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# BANK ROW
# The four banks are found by their master and numbered by their names.
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_bank([0-9]+)$} [$inst getName] -> bank]} {
        error "hard macro [$inst getName] is no bank"
    }
    dict set banks $bank $inst
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
    error "expected banks 0 to 3, found [dict keys $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# The row starts on a site and a row boundary, and the channels are whole
# sites wide, so that no row between the strips is cut short.
set bank_x0 [expr {$core_x0 + ceil(($::env(TOP_BANK_X) - $core_x0) / $site_width - 1e-6) * $site_width}]
set bank_y0 [expr {$core_y0 + ceil(($::env(TOP_BANK_Y) - $core_y0) / $row_height - 1e-6) * $row_height}]
set channel [expr {ceil($::env(TOP_BANK_CHANNEL) / $site_width - 1e-6) * $site_width}]
set bank_pitch [expr {$bank_width + $channel}]
set bank_y1 [expr {$bank_y0 + $bank_height}]
if {$channel > 25.0} {
    error "channel of $channel um is wider than 25 um"
}
if {$bank_x0 + 4 * $bank_width + 3 * $channel > $core_x1 || $bank_y1 > $core_y1} {
    error "the bank row does not fit in the core"
}
dict for {bank inst} $banks {
    set x [format %.3f [expr {$bank_x0 + $bank * $bank_pitch}]]
    place_macro -macro_name [$inst getName] -location "$x [format %.3f $bank_y0]" -orientation R0 -exact
}
check_macros
puts "banks ${bank_width} x ${bank_height} um from x $bank_x0, y $bank_y0 to $bank_y1, channels $channel um"

# ROWS
# The channels keep no rows, so that they carry wires only. One row stays free
# above and below the banks for their pins.
cut_rows -halo_width_x [expr {$channel / 2}] -halo_width_y $row_height -row_min_width 20

# STRIPS
# Each strip is a fence. The north strip is cut in three bands: the core port
# buffers under the north pins, the registers that face the bank's pins over
# them, and between the two a band without a fence that holds the crossbar
# logic shared by several banks. The south strip holds the data-array command
# registers under each bank, and the west end the snoop, configuration,
# walker, sequencer and reset logic.
set north_y0 [expr {$bank_y1 + $row_height}]
set south_y1 [expr {$bank_y0 - $row_height}]
set west_x1 [expr {$bank_x0 - $channel / 2}]
set core_band_y0 [expr {$core_y1 - $::env(TOP_CORE_PORT_ROWS) * $row_height}]
set bank_band_y1 [expr {$north_y0 + $::env(TOP_BANK_BAND_ROWS) * $row_height}]
set strips [dict create west [list $core_x0 $core_y0 $west_x1 $core_y1]]
foreach bank {0 1 2 3} {
    set x0 [expr {$bank_x0 + $bank * $bank_pitch - $channel / 2}]
    set x1 [expr {$x0 + $bank_pitch}]
    dict set strips core$bank [list $x0 $core_band_y0 $x1 $core_y1]
    dict set strips bank$bank [list $x0 $north_y0 $x1 $bank_band_y1]
    dict set strips south$bank [list $x0 $core_y0 $x1 $south_y1]
}
puts "north strip: core port band from y $core_band_y0, bank band to y $bank_band_y1"

# UNITS
# The registers of each unit keep the path of its instance in l2t_top, so
# each pattern names one unit, with its module, and its strip; the first that
# matches counts. The patterns are matched against names without the escapes
# of the netlist. The snoop unit's and the walker's registers for bank b drive
# its pins, so they sit over bank b, and the steering from the west end to
# them has the whole cycle.
set units {
    {^g_core\[([0-3])\]\.u_core_port\.}             core  l2t_core_port
    {^g_crossbar\[([0-3])\]\.u_arbiter\.}           bank  l2t_arbiter
    {^g_crossbar\[([0-3])\]\.u_result_fifo\.}       bank  l2t_result_fifo
    {^u_snoop_unit\.g_bank\[([0-3])\]\.}            bank  l2t_snoop_unit
    {^u_snoop_unit\.snp_valid_q\[([0-3])\]}          bank  l2t_snoop_unit
    {^u_walker\.g_bank\[([0-3])\]\.}                bank  l2t_walker
    {^u_walker\.out_valid_q\[([0-3])\]}              bank  l2t_walker
    {^g_south\[([0-3])\]\.u_guard\.}                bank  l2t_bank_guard
    {^g_south\[([0-3])\]\.u_dcmd_port\.}            south l2t_dcmd_port
    {^u_snoop_unit\.}                               west  l2t_snoop_unit
    {^u_config\.}                                   west  l2t_config
    {^u_walker\.}                                   west  l2t_walker
    {^u_power_seq\.}                                west  l2t_power_seq
    {^u_reset_sync\.}                               west  l2t_reset_sync
}

# CLOCK CELLS
# The clock mux sits under the clk pin at the north centre, and each domain
# clock gate above its bank's clock pin. They are fixed before placement.
proc fix_cell {inst x y} {
    set dbu_x [ord::microns_to_dbu $x]
    set dbu_y [ord::microns_to_dbu $y]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$dbu_x < [$box xMin] || $dbu_x >= [$box xMax] || $dbu_y < [$box yMin] || $dbu_y >= [$box yMax]} continue
        set site [[$row getSite] getWidth]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + ($dbu_x - [$box xMin]) / $site * $site}] [$box yMin]
        $inst setPlacementStatus FIRM
        return
    }
    error "no row at $x $y for [$inst getName]"
}

set clock_cells {}
set mux [lindex [get_cells -quiet {u_clock_mux.*}] 0]
if {$mux eq ""} {
    error "the clock mux u_clock_mux is missing"
}
set mux [sta::sta_to_db_inst $mux]
fix_cell $mux [expr {$width / 2}] [expr {$core_y1 - $row_height / 2}]
lappend clock_cells $mux
dict for {bank inst} $banks {
    set gate [lindex [get_cells -quiet "g_domain_clock\\\[$bank\\\].*"] 0]
    if {$gate eq ""} {
        error "the domain clock gate of bank $bank is missing"
    }
    set gate [sta::sta_to_db_inst $gate]
    set pin_box [[$inst findITerm clk] getBBox]
    fix_cell $gate [ord::dbu_to_microns [$pin_box xMin]] [expr {$north_y0 + $row_height / 2}]
    lappend clock_cells $gate
}

# GROUPS BY NAME
# A pattern that matches no register means that the RTL has renamed its unit.
set strip_of {}
set named 0
set matches {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || $inst in $clock_cells} continue
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    foreach {pattern side module} $units {
        if {[regexp $pattern $plain -> bank]} {
            dict set strip_of $name [expr {$side eq "west" ? "west" : "$side$bank"}]
            dict incr matches $pattern
            incr named
            break
        }
    }
}
foreach {pattern side module} $units {
    if {![dict exists $matches $pattern]} {
        error "no cell of $module matches $pattern"
    }
}

# GROUPS BY BANK PIN
# The clamps read the bank's outputs, so they join the strip beside the pin
# that they read. A clamp that drives a port directly (the banks' scan
# outputs) sits in the west end by its port instead, so that the clamp
# enable does not cross the die and back within one cycle.
proc drives_port {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}

dict for {bank inst} $banks {
    set bank_box [$inst getBBox]
    set bank_middle [expr {([$bank_box yMin] + [$bank_box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set side [expr {[[$iterm getBBox] yMin] > $bank_middle ? "bank$bank" : "south$bank"}]
        foreach load [[$iterm getNet] getITerms] {
            set load_inst [$load getInst]
            if {[$load_inst isBlock] || [dict exists $strip_of [$load_inst getName]]} continue
            dict set strip_of [$load_inst getName] [expr {[drives_port $load_inst] ? "west" : $side}]
        }
    }
}

# GROUPS BY CONNECTION
# Other logic joins a strip when all its neighbours of known strip on nets of
# up to 16 pins agree, pass by pass until nothing changes. Wider nets (clocks,
# resets, scan enable, clamp enables) say nothing about where a gate belongs.
# Logic whose neighbours disagree stays free, in the middle band.
set passes 0
set changed 1
while {$changed && $passes < 50} {
    set changed 0
    incr passes
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $strip_of $name] || [[$inst getMaster] isBlock] || $inst in $clock_cells} continue
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[dict exists $strip_of $other_name]} {
                    dict incr votes [dict get $strip_of $other_name]
                }
            }
        }
        if {[dict size $votes] == 1} {
            dict set strip_of $name [lindex $votes 0]
            set changed 1
        }
    }
}
set free 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || $inst in $clock_cells} continue
    if {![dict exists $strip_of [$inst getName]]} {
        incr free
    }
}
puts "groups: $named cells by name, the rest by pins and connection in $passes passes, $free free"

# FENCES
dict for {strip box} $strips {
    set region [odb::dbRegion_create $block $strip]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType EXCLUSIVE
    dict set groups $strip [odb::dbGroup_create $region $strip]
}
set counts {}
dict for {name strip} $strip_of {
    [dict get $groups $strip] addInst [$block findInst $name]
    dict incr counts $strip
}
dict for {strip count} [lsort -stride 2 $counts] {
    puts "fence $strip: $count cells in [dict get $strips $strip]"
}

# PINS
# Core c on the north edge above bank c, clk at the north centre, the
# data-array command port b on the south edge under bank b, the rest on the
# west edge.
source flow/top/pins.tcl

# ROUTING LAYERS
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

source flow/common/save_stage.tcl
