source flow/common/load_stage.tcl

# SUPPLY NETS
# The top's cells are on VDD. Inside a bank the rails are VDD and VSS, and the
# top ties the banks' VDD pins to the switched rail VDD_TAG. The first rule
# that matches a pin wins.
add_global_connection -net VDD_TAG -power -inst_pattern {^u_bank[0-9]+$} -pin_pattern {^VDD$}
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TAG

# BANDS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set bank_y0 $core_y1
set bank_y1 $core_y0
set bank_masters {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend bank_masters [[$inst getMaster] getName]
    set bank_y0 [expr {min($bank_y0, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    set bank_y1 [expr {max($bank_y1, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}

# CORE GRID
# Cell rails on Metal1 rise straight to TopMetal1 straps in the strips and
# the west end. Metal5 stays free for the crossbar. The TopMetal2 straps are
# the block's supply pins, where the chip's grid joins it.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET) -nets {VDD VSS}

# TopMetal2 straps run along the die. Over the bank row they repeat VDD_TAG,
# VSS and VDD about every 90 um. VDD crosses the row too, because the west end's
# TopMetal1 straps meet no other VDD strap between the north and south strips.
set strap_width 10.0
set row_count [expr {round(($bank_y1 - $bank_y0) / 90.0)}]
set row_pitch [expr {floor(($bank_y1 - $bank_y0 - 12.0 - 60.0 - $strap_width) / ($row_count - 1) * 100) / 100}]
set row_first [expr {$bank_y0 + 6.0 - $core_y0}]
foreach net {VDD_TAG VSS VDD} shift {0 30 60} {
    add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -pitch $row_pitch \
        -offset [expr {$row_first + $shift}] -number_of_straps $row_count -nets $net
}

# The north strip holds two VDD and VSS pairs, the south strip one.
set north_first [expr {$bank_y1 + 8.0 - $core_y0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing 20.0 -pitch 60.0 \
    -offset $north_first -number_of_straps 2 -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing 12.0 -pitch 60.0 \
    -offset 8.0 -number_of_straps 1 -nets {VDD VSS}

# The via stacks from the rails to TopMetal1 cross the crossbar's Metal3
# and Metal5 tracks in the strips, so their metal there is kept to the
# minimum width and on the tracks.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -min_width_layers {Metal2 Metal3 Metal4 Metal5} \
    -ongrid {Metal3 Metal5}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# BANK GRIDS
# A bank's supply pins are its TopMetal1 straps, which join the VDD_TAG and
# VSS straps above them.
define_pdn_grid -macro -name bank -cells [lsort -unique $bank_masters] -voltage_domains CORE
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}

pdngen

# CHECKS
check_supplies
foreach net {VDD VDD_TAG VSS} {
    check_power_grid -net $net
}
puts "CHECK PASS supply grids VDD, VDD_TAG and VSS"

source flow/common/save_stage.tcl
