#==============================================================================
# final.tcl
# Final database, DEF, netlist, SPEF and timing report
#==============================================================================

set both_corners    1
set clock_tree_built 1
source flow/setup.tcl

set stem    [file rootname $::env(STAGE_OUT)]
set reports [file dirname $::env(STAGE_OUT)]/reports

#---- Write ----
# Extraction drops the router's patches, so the layout is written first. The
# netlist leaves out taps, decaps and fillers, which carry no logic.
write_db      $::env(STAGE_OUT)
write_def     $stem.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $stem.v

#---- Router check ----
check_routes $reports/final_drc.rpt

#---- Parasitics ----
# The timer takes the wires from the written file, as sign-off does.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef  $stem.spef
read_constraints

#---- Report ----
source flow/report_procs.tcl
set report [open $::env(STAGE_REPORT) w]
report_slack_summary $report
report_size $report
close $report
report_clock_skew    -scenes ss -include_internal_latency >> $::env(STAGE_REPORT)
report_clock_skew    -scenes ff -include_internal_latency >> $::env(STAGE_REPORT)
report_clock_latency -scenes ss -include_internal_latency >> $::env(STAGE_REPORT)
report_clock_latency -scenes ff -include_internal_latency >> $::env(STAGE_REPORT)
report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $::env(STAGE_REPORT)
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $::env(STAGE_REPORT)
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1 >> $::env(STAGE_REPORT)
report_checks -path_delay min -scenes ff -fields {slew capacitance fanout} -digits 1 >> $::env(STAGE_REPORT)
