# The platform's wire settings, read with the stage for estimates, set every
# via layer to a tenth of the technology LEF's resistance. Extraction takes
# the LEF's values back, as sign-off does.
set cut_layers 0
set layer ""
set lef [open $::env(TECH_LEF)]
while {[gets $lef line] >= 0} {
    if {[regexp {^(\w+)\s*(\S*)} $line -> keyword name]} {
        set layer [expr {$keyword eq "LAYER" ? [[ord::get_db_tech] findLayer $name] : ""}]
    } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
        incr cut_layers
    }
}
close $lef
if {$cut_layers == 0} {
    error "no via resistance found in $::env(TECH_LEF)"
}
