#==============================================================================
# report_placed.tcl
# Placed timing at the slow corner, cell count and utilization
#==============================================================================

source flow/setup.tcl

estimate_parasitics -placement
set report [open $::env(STAGE_REPORT) w]
set dbu [$block getDbUnitsPerMicron]

#---- Slack by clock ----
foreach clock {clk ring_clk} {
    set ends [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq ""} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $report [format "%-9s WNS %9.1f ps  TNS %11.1f ps  failing endpoints %d" $clock $worst $total $failing]
    foreach end [lrange $ends 0 4] {
        puts $report [format "    %8.1f ps  %s -> %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

#---- Cells ----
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
puts $report [format "cells %d, cell area %.1f um2, macro area %.1f um2, taps %d" $cells $cell_area $macro_area $physical]
puts $report [format "core area %.1f um2, utilization %.1f %%" $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report ""
close $report

#---- Worst paths ----
foreach clock {clk ring_clk} {
    report_checks -path_group $clock -group_path_count 5 -format end >> $::env(STAGE_REPORT)
    report_checks -path_group $clock -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $::env(STAGE_REPORT)
}
