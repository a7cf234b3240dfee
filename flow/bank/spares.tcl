source flow/common/load_stage.tcl
source flow/common/spare_cells.tcl

# SPARE CELLS
# Clusters on a regular grid over the bank's core, each at the free sites
# nearest to its point, so that a metal change anywhere in the bank finds
# cells within reach. They belong to no lane, and take the bank's clock
# ahead of the lanes' clock gates.
set clock_net [[$::spare_block findBTerm clk] getNet]
set core [$::spare_block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
lassign $::env(SPARE_GRID) columns rows
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
        set y [expr {$y0 + ($row + 0.5) * $height / $rows}]
        spare_cluster grid${column}_$row $x $y $clock_net $::env(SPARE_MIX)
    }
}
spare_report $::env(RESULTS)/reports/spare_cells.rpt

source flow/common/save_stage.tcl
