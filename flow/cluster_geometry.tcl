#==============================================================================
# cluster_geometry.tcl
# Outline and lane places of the cluster from the lane's size
#==============================================================================

# Every stage that needs the outline works it out here from the same
# settings, so that floorplan, macros, pins and grid agree.
proc cluster_geometry {} {
    global lane_master lane_west_margin lane_south_margin lane_north_margin
    global lane_pitch lane0_offset hub_least_height channel_most core_margin

    set master [[ord::get_db] findMaster $lane_master]
    if {$master eq "NULL"} {
        error "geometry: no outline for $lane_master"
    }
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]

    #---- Lanes ----
    set channel [expr {$lane_pitch - $width}]
    if {$channel > $channel_most || $channel < 2.0} {
        error [format "geometry: a %.3f um lane leaves channels of %.3f um" $width $channel]
    }
    # The hub is sized so that lane 0 stands a whole number of M6 strap
    # pitches above the south arm, which keeps the straps of all lanes in
    # one phase.
    set hub [expr {5.4 * ceil(($height + $hub_least_height) / 5.4) - $height}]
    set south_y $lane_south_margin
    set north_y [expr {$south_y + $height + $hub}]
    set lanes [dict create \
        0 [list [expr {$lane_west_margin + $lane0_offset}] $north_y] \
        1 [list $lane_west_margin $south_y] \
        2 [list [expr {$lane_west_margin + $lane_pitch}] $south_y] \
        3 [list [expr {$lane_west_margin + 2 * $lane_pitch}] $south_y]]

    #---- Outline ----
    set box_width  [expr {2 * $lane_west_margin + 2 * $lane_pitch + $width}]
    set box_height [expr {0.54 * ceil(($north_y + $height + $lane_north_margin) / 0.54)}]
    # The grade's notch lies at exactly half the box. The base's floor of an
    # exact multiple came out one site lower, which its outline keeps.
    set sites [expr {($box_width / 2 - $core_margin) / 0.054}]
    if {[info exists ::notch_at_half]} {
        set sites [expr {round($sites)}]
    }
    set notch_x [expr {$core_margin + 0.054 * floor($sites)}]
    set notch_y [expr {$core_margin + 0.27 * floor(($box_height / 2 - $core_margin) / 0.27)}]
    set lane0_east [expr {[lindex [dict get $lanes 0] 0] + $width}]
    if {$lane0_east > $notch_x - $core_margin} {
        error [format "geometry: lane 0 reaches x %.3f, past the notch at %.3f" $lane0_east $notch_x]
    }
    if {$south_y + $height > $notch_y - $core_margin} {
        error [format "geometry: the south arm reaches y %.3f, past the notch at %.3f" [expr {$south_y + $height}] $notch_y]
    }

    dict create \
        lane_width $width lane_height $height channel $channel hub $hub lanes $lanes \
        box_width $box_width box_height $box_height notch_x $notch_x notch_y $notch_y
}

# The die or core polygon of the L, inset by the given margin.
proc cluster_polygon {geometry inset} {
    set w  [dict get $geometry box_width]
    set h  [dict get $geometry box_height]
    set nx [dict get $geometry notch_x]
    set ny [dict get $geometry notch_y]
    list $inset $inset \
         [expr {$w - $inset}] $inset \
         [expr {$w - $inset}] [expr {$ny - $inset}] \
         [expr {$nx - $inset}] [expr {$ny - $inset}] \
         [expr {$nx - $inset}] [expr {$h - $inset}] \
         $inset [expr {$h - $inset}]
}
