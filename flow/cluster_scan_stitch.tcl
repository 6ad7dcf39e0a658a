#==============================================================================
# cluster_scan_stitch.tcl
# Cluster segments stitched ahead of the lanes' chains
#==============================================================================

source flow/setup.tcl
source flow/scan_procs.tcl

set library [$block getDataBase]
set units   [scan_units $block $sync_first_stage $sync_last_stage]
foreach root [dict keys $units] {
    if {$root ni {clk ring_clk}} {
        error "scan: [flop_count [dict get $units $root]] flops clocked from '$root', which has no chains"
    }
}

proc lane_pin {block lane pin} {
    set iterm [[$block findInst "u_lane$lane"] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "scan: lane $lane has no pin $pin"
    }
    return $iterm
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_point {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

#---- Segment sizes ----
# Cluster chain 9i+k passes a segment of the cluster's clk flops and then
# lane i's chain k. Chains 37 to 39 take what the segments leave, and the
# segments grow past their set size only if those chains would pass the
# length limit.
set core_units [dict get $units clk]
set core_flops [flop_count $core_units]
set segment [expr {min($scan_segment_most, $core_flops / 39)}]
set segment [expr {max($segment, int(ceil(($core_flops - 3.0 * $scan_max_length) / 36)))}]
puts "scan: $core_flops cluster flops on clk, segments of $segment ahead of the lanes"

#---- Segments by lane ----
# Each lane takes the flops nearest its scan pins, cut into nine groups by
# x, each walked from its cluster scan input.
set chains {}
set free $core_units
for {set lane 0} {$lane < 4} {incr lane} {
    lassign [pin_point [lane_pin $block $lane "scan_in\[0\]"]] px py
    set ranked [lsort -integer -index 3 [lmap unit $free {
        list {*}$unit [expr {abs([lindex $unit 0] - $px) + abs([lindex $unit 1] - $py)}]
    }]]
    set taken {}
    set count 0
    set rest {}
    foreach unit $ranked {
        if {$count < 9 * $segment} {
            lappend taken [lrange $unit 0 2]
            incr count [llength [lindex $unit 2]]
        } else {
            lappend rest [lrange $unit 0 2]
        }
    }
    set free $rest
    set taken [lsort -integer -index 0 $taken]
    for {set k 0} {$k < 9} {incr k} {
        set chain [expr {9 * $lane + $k}]
        set share [lrange $taken [expr {$k * [llength $taken] / 9}] [expr {($k + 1) * [llength $taken] / 9 - 1}]]
        dict set chains $chain [walk_from {*}[port_point $block "scan_in\[$chain\]"] $share]
    }
}
foreach chain {37 38 39} stripe [stripes $free 3] {
    dict set chains $chain $stripe
}
dict set chains 36 [walk_from {*}[port_point $block "scan_in\[36\]"] [dict get $units ring_clk]]

#---- Stitch ----
set report [open $::env(STAGE_REPORT) w]
set buffer_master [$library findMaster $scan_out_buffer]
foreach chain [lsort -integer [dict keys $chains]] {
    set start [port_net $block "scan_in\[$chain\]"]
    if {$chain < 36} {
        set into [lane_pin $block [expr {$chain / 9}] "scan_in\[[expr {$chain % 9}]\]"]
    } elseif {$chain == 36} {
        set into [lane_pin $block 0 "scan_in\[9\]"]
    } else {
        set into ""
    }
    if {$into ne ""} {
        $into disconnect
    }
    lassign [thread_chain $block $start [dict get $chains $chain] $report $chain] last length
    if {$into ne ""} {
        $into connect $last
    } else {
        drive_scan_out $block $chain $last $buffer_master
    }
    puts "scan: chain $chain holds $length cluster flops"
}
close $report

global_connect
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
