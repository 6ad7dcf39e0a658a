#==============================================================================
# detail_route.tcl
# Detailed routing and repair on extracted wires
#==============================================================================

set both_corners    1
set clock_tree_built 1
source flow/setup.tcl

set reports [file dirname $::env(STAGE_OUT)]/reports
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
set routing    [list -output_drc $reports/route_drc.rpt -droute_end_iter 64]

#---- Route ----
detailed_route {*}$routing -verbose 1

#---- Repair ----
time_extracted
reserve_room
reserve_memory_hold
reserve_port_paths
with_setup_masters {
    with_hold_masters {
        repair_routed $setup_margin_routed $hold_margin $extraction $routing
    }
}

write_db $::env(STAGE_OUT)

#---- Timing on extracted wires ----
time_extracted
report_worst_slack -max
report_worst_slack -min
report_tns
