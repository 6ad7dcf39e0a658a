#==============================================================================
# report_placed.tcl
# Placed timing at the slow corner, cell count and utilization
#==============================================================================

source flow/setup.tcl

estimate_parasitics -placement
set report [open $::env(STAGE_REPORT) w]

source flow/report_procs.tcl
report_slack_summary $report
report_size $report
puts $report ""
close $report

#---- Worst paths ----
foreach clock {clk ring_clk} {
    report_checks -path_group $clock -group_path_count 5 -format end >> $::env(STAGE_REPORT)
    report_checks -path_group $clock -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $::env(STAGE_REPORT)
}
