#==============================================================================
# cluster_pins.tcl
# Cluster pins on the notch, west and south edges
#==============================================================================

source flow/setup.tcl
source flow/cluster_geometry.tcl

set dbu      [$block getDbUnitsPerMicron]
set geometry [cluster_geometry]
set notch_x  [dict get $geometry notch_x]
set notch_y  [dict get $geometry notch_y]

proc expand {members} {
    set names {}
    foreach member $members {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $member -> bus first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names "$bus\[$bit\]"
            }
        } else {
            lappend names $member
        }
    }
    return $names
}

proc on_track {value} {
    expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

# Pins of a group stand in a row along an edge, one pitch apart, from a
# start point. Each pin lies just inside the die, ending the given inset
# short of the edge on the side named.
proc place_row {names x y step_x step_y layer outside {inset 0}} {
    set long  0.084
    set short 0.024
    foreach name $names {
        set cx [on_track $x]
        set cy [on_track $y]
        set size [list $short $long]
        switch $outside {
            north {
                set cy [expr {$y - $inset - $long / 2}]
            }
            south {
                set cy [expr {$y + $inset + $long / 2}]
            }
            east {
                set cx   [expr {$x - $inset - $long / 2}]
                set size [list $long $short]
            }
            west {
                set cx   [expr {$x + $inset + $long / 2}]
                set size [list $long $short]
            }
        }
        place_pin -pin_name $name -layer $layer -location [list $cx $cy] -pin_size $size
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}

proc macro_middle {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            return [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        }
    }
    error "pins: no $master"
}

#---- Place ----
set vertical   $pin_layer_horizontal_edge
set horizontal $pin_layer_vertical_edge
set placed {}
foreach {group members} $pin_groups {
    set names [expand $members]
    set span  [expr {[llength $names] * $pin_pitch}]
    switch $group {
        notch_south {
            place_row $names [expr {$notch_x + $pin_corner_gap}] $notch_y $pin_pitch 0 $vertical north $notch_pin_inset
        }
        notch_west {
            place_row $names $notch_x [expr {$notch_y + $pin_corner_gap}] 0 $pin_pitch $horizontal east $notch_pin_inset
        }
        west_query {
            place_row $names 0 [expr {[macro_middle fakeram7_64x256] - $span / 2}] 0 $pin_pitch $horizontal west
        }
        west_result {
            place_row $names 0 [expr {[macro_middle fakeram_256x64] - $span / 2}] 0 $pin_pitch $horizontal west
        }
        south {
            place_row $names $south_pin_start 0 $south_pin_pitch 0 $vertical south
        }
        default {
            error "pins: no edge for group $group"
        }
    }
    lappend placed {*}$names
    puts [format "pins: %-12s %3d pins over %.1f um" $group [llength $names] $span]
}

#---- Check ----
set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: ports in no group: $missing"
}

write_db $::env(STAGE_OUT)
