# LIBRARIES
set_thread_count $::env(THREADS)
foreach liberty $::env(SLOW_LIBS) {
    read_liberty $liberty
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# SOURCES
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)

# STRUCTURE
# The lanes of a bank stay separate instances with every register, because
# merged lanes or registers would defeat the triple redundancy.
if {$::env(KEEP_MODULES) ne ""} {
    set_keep_hierarchy -ports {*}$::env(KEEP_MODULES)
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The reader only warns where a constraint file's variable is missing, and
# would leave the clock out, so the grade's period must be set.
if {![info exists ::env(CLOCK_PERIOD)]} {
    error "CLOCK_PERIOD is not set"
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)
write_netlist -flat -paths $::env(SYNTH_NETLIST)

# REPORTS
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.rpt
report_cell_usage > $::env(SYNTH_REPORTS)/cells_by_module.rpt
report_design_area > $::env(SYNTH_REPORTS)/area.rpt
report_checks -path_count 20 -group_path_count 5 > $::env(SYNTH_REPORTS)/timing.rpt
report_wns > $::env(SYNTH_REPORTS)/wns.rpt
report_results > $::env(SYNTH_REPORTS)/results.rpt
