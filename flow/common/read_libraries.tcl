# TECHNOLOGY, CELLS AND SRAM
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# CORNERS
# A stage reads the slow corner alone unless LIBRARY_CORNERS names others
# (slow, typ, fast), each from the Liberty list of its own name. Hold repair
# reads slow and fast together. A timing view reads exactly one corner,
# because with several loaded every view gets the slow clock to output.
set corners slow
if {[info exists ::env(LIBRARY_CORNERS)] && $::env(LIBRARY_CORNERS) ne ""} {
    set corners $::env(LIBRARY_CORNERS)
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set variable [string toupper $corner]_LIBS
    if {![info exists ::env($variable)]} {
        error "corner $corner has no Liberty list $variable"
    }
    foreach liberty $::env($variable) {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $liberty
        } else {
            read_liberty $liberty
        }
    }
}
