#==============================================================================
# spare_grid.tcl
# Spare groups on a regular grid before global placement
#==============================================================================

source flow/setup.tcl
source flow/spares.tcl

#---- Grid ----
# One group at each grid point that has free rows within a third of the
# pitch. Points over macros, halos and the channels between lanes find none
# and are skipped.
set dbu  [$block getDefUnits]
set core [$block getCoreArea]
lassign $spare_grid_pitch pitch_x pitch_y
set spare_reach [expr {min($pitch_x, $pitch_y) / 3.0}]

set x_low  [expr {double([$core xMin]) / $dbu}]
set y_low  [expr {double([$core yMin]) / $dbu}]
set x_high [expr {double([$core xMax]) / $dbu}]
set y_high [expr {double([$core yMax]) / $dbu}]

set groups 0
set skipped 0
for {set y [expr {$y_low + $pitch_y / 2}]} {$y < $y_high} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$x_low + $pitch_x / 2}]} {$x < $x_high} {set x [expr {$x + $pitch_x}]} {
        set name [format spare_g%02d $groups]
        set centre [spare_group $block $name $x $y]
        if {$centre eq ""} {
            incr skipped
            continue
        }
        puts [format "spares: %s at %.2f %.2f for grid point %.2f %.2f" $name {*}$centre $x $y]
        incr groups
    }
}
puts "spares: $groups grid groups, $skipped grid points without free rows"

global_connect
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
