#==============================================================================
# floorplan.tcl
# Outline from the netlist or the lane's size, rows and tracks
#==============================================================================

source flow/setup.tcl

set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

#---- Area of the scan netlist ----
# Flip-flops count at the area of the scan flops that replace them after
# this stage, so the outline holds the scan netlist.
set cell_area  0.0
set macro_area 0.0
set macro_height 0.0
set library [$block getDataBase]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* $name]} {
            set master [$library findMaster [string map [list $plain $scan] $name]]
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] in $macro_masters} {
            set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: scan cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

#---- Outline ----
if {$floorplan_shape eq "rectangle"} {
    set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
    set width  [expr {sqrt($core_area / $height_over_width)}]
    set height [expr {$width * $height_over_width}]

    # Two SRAMs stand in one column, so the core is never shorter than that.
    set least_height [expr {2 * $macro_height + $sram_stack_margin}]
    if {$height < $least_height} {
        puts "floorplan: height [format %.2f $height] raised to [format %.2f $least_height] for the SRAM column"
        set height $least_height
        set width  [expr {$height / $height_over_width}]
    }

    set rows  [expr {int(ceil($height / $row_height))}]
    set sites [expr {int(ceil($width / $site_width))}]
    set core_width  [expr {$sites * $site_width}]
    set core_height [expr {$rows * $row_height}]
    set die_width   [expr {$core_width + 2 * $core_margin}]
    set die_height  [expr {$core_height + 2 * $core_margin}]
    initialize_floorplan \
        -site      asap7sc7p5t \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    set core_total [expr {$core_width * $core_height}]
    puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
} else {
    source flow/cluster_geometry.tcl
    set geometry [cluster_geometry]
    initialize_floorplan \
        -site      asap7sc7p5t \
        -die_area  [cluster_polygon $geometry 0] \
        -core_area [cluster_polygon $geometry $core_margin]
    set box_width  [dict get $geometry box_width]
    set box_height [dict get $geometry box_height]
    set notch_x    [dict get $geometry notch_x]
    set notch_y    [dict get $geometry notch_y]
    set core_total [expr {($box_width - 2 * $core_margin) * ($box_height - 2 * $core_margin)
                          - ($box_width - $notch_x) * ($box_height - $notch_y)}]
    puts [format "floorplan: L of %.3f x %.3f um, notch from x %.3f and y %.3f" $box_width $box_height $notch_x $notch_y]
    puts [format "floorplan: lanes %.3f x %.3f um, channels %.3f um, hub %.3f um high" \
        [dict get $geometry lane_width] [dict get $geometry lane_height] [dict get $geometry channel] [dict get $geometry hub]]
}
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

#---- Record ----
puts [format "floorplan: utilization %.2f %%" [expr {100 * ($cell_area + $macro_area) / $core_total}]]

write_db $::env(STAGE_OUT)
