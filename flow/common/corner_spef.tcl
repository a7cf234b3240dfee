# The extraction rules hold one process model. Sign-off times the slow corner
# with the extracted capacitance scaled by 1.12 and the fast corner by 0.88
# (maximum and minimum RC), so each corner's SPEF carries that scale in its
# unit. The caller sets corner and spef.
source flow/common/via_resistance.tcl
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $spef
set channel [open $spef]
set text [read $channel]
close $channel
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$spef has no capacitance unit of 1 PF"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
read_spef $spef
