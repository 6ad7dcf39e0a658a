#==============================================================================
# lane_scan_stitch.tcl
# Lane scan chains stitched by placement, one clock domain each
#==============================================================================

source flow/setup.tcl
source flow/scan_procs.tcl

# A grade with spare cells places the control units' groups first.
if {[info exists spare_units]} {
    source flow/spare_units.tcl
}

set library [$block getDataBase]
set units   [scan_units $block $sync_first_stage $sync_last_stage]

#---- Order by location ----
# Each domain is cut into vertical stripes of equal flop counts, one per
# chain.
set chains {}
foreach {root chain_ids} $scan_chains {
    if {![dict exists $units $root]} {
        error "scan: no scan flops on $root"
    }
    foreach chain $chain_ids stripe [stripes [dict get $units $root] [llength $chain_ids]] {
        dict set chains $chain $stripe
    }
}
foreach root [dict keys $units] {
    if {![dict exists $scan_chains $root]} {
        error "scan: [flop_count [dict get $units $root]] flops clocked from '$root', which has no chains"
    }
}

#---- Stitch ----
set report [open $::env(STAGE_REPORT) w]
set buffer_master [$library findMaster $scan_out_buffer]
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [thread_chain $block [port_net $block "scan_in\[$chain\]"] [dict get $chains $chain] $report $chain] last length
    if {$length > $scan_max_length} {
        error "scan: chain $chain holds $length flops, over $scan_max_length"
    }
    drive_scan_out $block $chain $last $buffer_master
    puts "scan: chain $chain holds $length flops"
}
close $report

global_connect
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
