#==============================================================================
# global_route.tcl
# Global routes, repair on their wires and their update
#==============================================================================

set both_corners    1
set clock_tree_built 1
source flow/setup.tcl

set reports [file dirname $::env(STAGE_OUT)]/reports

#---- Route ----
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose \
    -critical_nets_percentage $route_critical_nets \
    -congestion_report_file   $reports/congestion.rpt

#---- Repair on routed wires ----
# Only the nets that the repair touches are routed again. Hold is mended
# where it fails and gets its margin back after detailed routing, because
# hold buffers added here crowd the lanes' pin edges.
estimate_parasitics -global_routing
read_constraints
reserve_memory_hold
reserve_port_paths
global_route -start_incremental
if {[info exists design_repair_on_routes]} {
    repair_design
}
with_setup_masters {
    repair_timing -setup -setup_margin $setup_margin_route
}
with_hold_masters {
    repair_hold 0
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

#---- Report ----
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

write_db $::env(STAGE_OUT)
