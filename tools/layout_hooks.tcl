#==============================================================================
# layout_hooks.tcl
# Layout tool's own commands behind the flow's hooks
#==============================================================================

# The stage scripts of flow/ keep to OpenROAD's commands. Where the layout
# tool needs commands or options of its own, a stage calls one of these
# procedures, and another tool would bring its own file of them.

#---- Timing set-up ----
# Estimates forecast the extraction from its rules. Repair buffers no net
# against crosstalk, which no limit of the specification asks for and which
# crowds the nets into the lanes.
proc forecast_extraction {rules} {
    set_extraction_rules_file $rules
    set_signoff_parts -noise_cures 0
}

#---- Clock tree ----
# The skew bound keeps the builder from spending skew on data paths.
proc build_clock_trees {max_skew max_slew} {
    clock_tree_synthesis \
        -max_skew  $max_skew \
        -max_slew  $max_slew \
        -apply_ndr root_only
}

#---- Hold repair ----
# Ends that meet the margin get no padding, which otherwise added some 1,700
# buffers at the cluster in one call.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -max_buffer_percent 40
}

#---- Repair on extracted wires ----
# Rounds of setup and hold repair, each routed again and kept only if it
# gains.
proc repair_routed {setup_margin hold_margin extraction routing} {
    repair_routed_timing \
        -setup_margin $setup_margin \
        -hold_margin  $hold_margin \
        -hold_args    {-hold_missed_only} \
        -extract_args $extraction \
        -route_args   $routing
}

#---- Router check ----
proc check_routes {report} {
    detailed_route -check_only -output_drc $report
}
