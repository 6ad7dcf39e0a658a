#==============================================================================
# report_procs.tcl
# Slack, size and utilization summaries for the reports
#==============================================================================

#---- Slack ----
# Worst and total negative slack by clock, of one kind of check. Without
# scene the worst over all loaded corners counts.
proc slack_line {report clock kind {scene ""}} {
    set options [list -path_delay $kind -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {$scene ne ""} {
        lappend options -scenes $scene
    }
    set ends [find_timing_paths {*}$options]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    set label [expr {$scene eq "" ? "" : " $scene"}]
    puts $report [format "%-9s %-5s%-3s WNS %9.1f ps  TNS %11.1f ps  failing endpoints %d" \
        $clock $check $label [expr {$worst eq "" ? 0.0 : $worst}] $total $failing]
    foreach end [lrange $ends 0 4] {
        puts $report [format "    %8.1f ps  %s -> %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# Setup at the slow corner and hold at the fast one, where both are loaded.
proc report_slack_summary {report} {
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach clock {clk ring_clk} {
        if {"ss" in $scenes} {
            slack_line $report $clock max ss
            slack_line $report $clock min ff
        } else {
            slack_line $report $clock max
            slack_line $report $clock min
        }
    }
}

#---- Size ----
proc report_size {report} {
    global floorplan_shape
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set physical 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
            incr physical
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$floorplan_shape eq "L"} {
        source flow/cluster_geometry.tcl
        set geometry [cluster_geometry]
        set core_area [expr {$core_area - ([dict get $geometry box_width] - [dict get $geometry notch_x])
                                        * ([dict get $geometry box_height] - [dict get $geometry notch_y])}]
    }
    puts $report [format "cells %d, cell area %.1f um2, macro area %.1f um2, taps and fillers %d" $cells $cell_area $macro_area $physical]
    puts $report [format "core area %.1f um2, utilization %.1f %%" $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}
