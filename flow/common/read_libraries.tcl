# TECHNOLOGY, CELLS AND SRAM
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# SLOW CORNER
foreach liberty $::env(SLOW_LIBS) {
    read_liberty $liberty
}
