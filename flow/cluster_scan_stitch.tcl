#==============================================================================
# cluster_scan_stitch.tcl
# Cluster segments stitched behind the lanes' chains
#==============================================================================

source flow/setup.tcl
source flow/scan_procs.tcl

# A grade with spare cells places the control units' groups first.
if {[info exists spare_units]} {
    source flow/spare_units.tcl
}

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
# Cluster chain 9i+k passes lane i's chain k and then a segment of the
# cluster's clk flops, so the lanes' scan inputs stay on the cluster's scan
# ports, as the RTL wires them, and only scan outputs are rewired. Chains 37
# to 39 take what the segments leave, and the segments grow past their set
# size only if those chains would pass the length limit.
set core_units [dict get $units clk]
set core_flops [flop_count $core_units]
set segment [expr {min($scan_segment_most, $core_flops / 39)}]
set segment [expr {max($segment, int(ceil(($core_flops - 3.0 * $scan_max_length) / 36)))}]
puts "scan: $core_flops cluster flops on clk, segments of $segment behind the lanes"

#---- Segments by lane ----
# Each lane takes the flops nearest its scan pins, cut into nine groups by
# x, each walked from the lane's scan output.
set chains {}
set free $core_units
for {set lane 0} {$lane < 4} {incr lane} {
    lassign [pin_point [lane_pin $block $lane "scan_out\[0\]"]] px py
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
        dict set chains $chain [walk_from {*}[pin_point [lane_pin $block $lane "scan_out\[$k\]"]] $share]
    }
}
foreach chain {37 38 39} stripe [stripes $free 3] {
    dict set chains $chain $stripe
}
# Chain 36 passes chain 9 of lanes 0 to 3, as the RTL links them, and then
# the cluster's ring_clk flops.
dict set chains 36 [walk_from {*}[pin_point [lane_pin $block 3 "scan_out\[9\]"]] [dict get $units ring_clk]]

#---- Stitch ----
# A lane's scan output is taken off its cluster port onto a net of its own,
# which starts the segment; the segment's last flop drives the port.
proc lane_out_net {block lane pin} {
    set iterm [lane_pin $block $lane $pin]
    $iterm disconnect
    set net [odb::dbNet_create $block "u_lane${lane}_[string map {[ _ ] {}} $pin]_link"]
    $iterm connect $net
    return $net
}

set report [open $::env(STAGE_REPORT) w]
set buffer_master [$library findMaster $scan_out_buffer]
foreach chain [lsort -integer [dict keys $chains]] {
    if {$chain < 36} {
        set start [lane_out_net $block [expr {$chain / 9}] "scan_out\[[expr {$chain % 9}]\]"]
    } elseif {$chain == 36} {
        set start [lane_out_net $block 3 "scan_out\[9\]"]
    } else {
        set start [port_net $block "scan_in\[$chain\]"]
    }
    lassign [thread_chain $block $start [dict get $chains $chain] $report $chain] last length
    drive_scan_out $block $chain $last $buffer_master
    puts "scan: chain $chain holds $length cluster flops"
}
close $report

global_connect
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
