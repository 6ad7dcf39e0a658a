#==============================================================================
# synth.tcl
# Synthesis of one level to a mapped netlist
#==============================================================================

set_thread_count $env(THREADS)

#---- Libraries ----
# The slow corner's cells first, as they set the units, and the macros last.
foreach liberty $env(LIBERTY) {
    read_liberty $liberty
}
set_dont_use $env(DONT_USE)
foreach lef $env(LEF_FILES) {
    read_lef $lef
}
source $env(PLATFORM_DIR)/setRC.tcl

#---- Design ----
# Registers keep their names and stored values, so that the register-level
# comparison against the RTL pairs every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach module $env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_RTL)

#---- Constraints ----
set scan_enable_free 1
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

#---- Build ----
synthesize -stages $env(SYNTH_STAGES)
report_results
report_cell_usage > $env(SYNTH_REPORT)
write_netlist $env(SYNTH_NETLIST)
