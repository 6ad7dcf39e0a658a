#==============================================================================
# lane_pins.tcl
# Lane pins along the south edge, grouped by unit
#==============================================================================

source flow/setup.tcl

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]

#---- Expand the groups ----
set ordered {}
foreach {group members} $pin_groups {
    foreach member $members {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $member -> bus first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend ordered "$bus\[$bit\]"
            }
        } else {
            lappend ordered $member
        }
    }
}

set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}
set missing {}
foreach port $signal_ports {
    if {$port ni $ordered} {
        lappend missing $port
    }
}
if {[llength $missing]} {
    error "pins: ports in no group: $missing"
}
if {[llength $ordered] != [llength $signal_ports]} {
    error "pins: [llength $ordered] grouped names for [llength $signal_ports] ports"
}

#---- Place ----
# Pins are spread evenly over the edge and set on the layer's tracks.
set track_offset 0.009
set track_pitch  0.036
set first [expr {$die_lx + $pin_corner_margin}]
set span  [expr {$die_ux - $die_lx - 2 * $pin_corner_margin}]
set pitch [expr {$span / [llength $ordered]}]
if {$pitch < 3 * $track_pitch} {
    error "pins: pitch [format %.3f $pitch] um leaves too few tracks between pins"
}
puts [format "pins: %d pins on the south edge at a pitch of %.3f um" [llength $ordered] $pitch]

set index 0
foreach port $ordered {
    set x [expr {$first + ($index + 0.5) * $pitch}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer $pin_layer -location [list $x $die_ly] -force_to_die_boundary
    incr index
}

write_db $::env(STAGE_OUT)
