#==============================================================================
# stage_slack.tcl
# Worst slack of each pipeline stage and port group
#==============================================================================

# A group is a name, the start pins or ports and the end pins, as patterns
# for find_timing_paths. An empty pattern leaves that side open.
set groups(vse_lane) {
    {S1 read, SRAM to plane registers}  {*u_macro/clk}     {*line_slot*/D}
    {S2 and S3 count and weight}        {}                 {*u_product.*/D}
    {S4 accumulate}                     {}                 {*accumulator_q*/D}
    {S4 margin into bound_base_q}       {}                 {*bound_base_q*/D}
    {S4 bound}                          {}                 {*.bound_q*/D}
    {S5 test and S6 update}             {}                 {u_scheduler.*/D}
    {score port}                        {}                 {u_score_port.*/D}
    {query store and threshold}         {}                 {u_query_store.*/D}
    {fill writer}                       {}                 {u_fill_writer.*/D}
    {SRAM inputs}                       {}                 {*u_macro/*_in*}
    {ring node and registers on clk}    {}                 {{u_ring_node.*/D} {u_regs.*/D}}
    {lane inputs on clk}                {{fill_valid fill_desc fill_data* qload_* thr_* score_credit ctl_restart}} {}
    {lane outputs on clk}               {}                 {{fill_free score_valid score_marker score_slot score_query* score_value* score_id* ctl_ready}}
}
set groups(vse_cluster) {
    {top-k unit}                        {}                 {u_topk.*/D}
    {score hub}                         {}                 {u_score_hub.*/D}
    {query loader}                      {}                 {u_query_loader.*/D}
    {result writer}                     {}                 {u_result_writer.*/D}
    {fill distributor}                  {}                 {u_fill_distributor.*/D}
    {threshold into the lanes}          {u_topk.*/CLK}     {u_lane*/thr_*/D}
    {fill inputs}                       {{fill_tdata* fill_tvalid fill_tlast fill_tdest* fill_tuser}} {}
    {fill_tready}                       {}                 {fill_tready}
    {query inputs}                      {{query_tdata* query_tvalid query_tlast query_tuser}} {}
    {query_tready}                      {}                 {query_tready}
    {result_tready}                     {result_tready}    {}
    {result outputs}                    {}                 {{result_tdata* result_tvalid result_tlast}}
    {scan inputs}                       {scan_in*}         {}
    {scan outputs}                      {}                 {scan_out*}
}

set top   $::env(STAGE_TOP)
set delay $::env(STAGE_DELAY)

#---- Design ----
foreach liberty $::env(STAGE_LIBERTY) {
    read_liberty $liberty
}
foreach netlist $::env(STAGE_NETLISTS) {
    read_verilog $netlist
}
link_design $top
read_spef $::env(STAGE_SPEF)
foreach {instance spef} $::env(STAGE_BLOCK_SPEF) {
    read_spef -path $instance $spef
}
set clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

#---- Groups ----
# A pattern names pins, or ports where no pin matches.
proc objects {patterns} {
    set found {}
    foreach pattern $patterns {
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] == 0} {
            set pins [get_ports -quiet $pattern]
        }
        if {[llength $pins] == 0} {
            error "no pin or port matches $pattern"
        }
        lappend found {*}$pins
    }
    return $found
}

set out [open $::env(STAGE_REPORT) w]
puts $out [format "%-40s  %10s  %6s  %s" "group, $top, $delay" "slack (ps)" "stages" "worst endpoint"]
foreach {name from to} $groups($top) {
    set options {}
    if {$from ne ""} {
        lappend options -from [objects [concat {*}$from]]
    }
    if {$to ne ""} {
        lappend options -to [objects [concat {*}$to]]
    }
    set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "group '$name' has no timed path"
    }
    set path [lindex $paths 0]
    set stages [expr {[llength [get_property $path points]] / 2}]
    puts $out [format "%-40s  %10.1f  %6d  %s" $name [get_property $path slack] $stages \
        [get_full_name [get_property $path endpoint]]]
}
close $out
