#==============================================================================
# spare_units.tcl
# Spare groups beside the control units after global placement
#==============================================================================

# Sourced by the stitch stage ahead of stitching, so that each group's flop
# joins a chain like every other scan flop.
source flow/spares.tcl

#---- Unit centres ----
# A unit's centre is the mean place of its scan flops after global
# placement. Its group takes the nearest free span, and detailed placement
# then moves the unit's cells off it.
set dbu [$block getDefUnits]
set spare_reach $spare_unit_reach
foreach {unit pattern} $spare_units {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![regexp $pattern [register_name $inst]]} continue
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        error "spares: no registers of unit $unit match $pattern"
    }
    set x [expr {$sum_x / $count / $dbu}]
    set y [expr {$sum_y / $count / $dbu}]
    set clock_port ""
    if {[dict exists $spare_unit_clocks $unit]} {
        set clock_port [dict get $spare_unit_clocks $unit]
    }
    set placed [spare_group $block spare_$unit $x $y $clock_port]
    if {$placed eq ""} {
        error "spares: no free rows within $spare_reach um of unit $unit at [format {%.2f %.2f} $x $y]"
    }
    puts [format "spares: spare_%s at %.2f %.2f, %.2f um from the centre of %d registers" \
        $unit {*}$placed [expr {hypot([lindex $placed 0] - $x, [lindex $placed 1] - $y)}] $count]
}
global_connect
