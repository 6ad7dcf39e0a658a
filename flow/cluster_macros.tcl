#==============================================================================
# cluster_macros.tcl
# Lanes in the L, buffers in the west strip, halos and keep-outs
#==============================================================================

source flow/setup.tcl
source flow/cluster_geometry.tcl

set dbu      [$block getDbUnitsPerMicron]
set geometry [cluster_geometry]
set core     [$block getCoreArea]
set core_lx  [expr {double([$core xMin]) / $dbu}]
set core_uy  [expr {double([$core yMax]) / $dbu}]

proc keep_out {inst west south east north} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {double([$box xMin]) / $dbu - $west}] [expr {double([$box yMin]) / $dbu - $south}] \
        [expr {double([$box xMax]) / $dbu + $east}] [expr {double([$box yMax]) / $dbu + $north}]]
}

#---- Lanes ----
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    if {![regexp $lane_instance_pattern [$inst getName] -> index]} {
        error "macros: [$inst getName] does not match the lane pattern"
    }
    dict set lanes $index $inst
}
if {[dict size $lanes] != 4} {
    error "macros: expected 4 lanes, found [dict size $lanes]"
}
dict for {index inst} $lanes {
    lassign [dict get $geometry lanes $index] x y
    set orient [dict get $lane_orient $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    if {$orient eq "R0"} {
        keep_out $inst $lane_halo $lane_halo_pin_side $lane_halo $lane_halo
    } else {
        keep_out $inst $lane_halo $lane_halo $lane_halo $lane_halo_pin_side
    }
    puts [format "macros: lane %d at %.3f %.3f %s" $index $x $y $orient]
}

#---- Query and result buffers ----
# Both stand flush with the west edge of the core, the query buffer at the
# top, with their pins turned east towards the loader and result writer.
set top $core_uy
foreach {master place} $sram_places {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: expected one $master, found [llength $found]"
    }
    set inst   [lindex $found 0]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {0.048 * floor(($top - $height) / 0.048)}]
    place_macro -macro_name [$inst getName] -location [list $core_lx $y] -orientation $sram_orient -exact
    $inst setPlacementStatus FIRM
    keep_out $inst 0 $macro_halo_other $macro_halo_pin_side $macro_halo_other
    puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $core_lx $y $sram_orient]
    set top [expr {$y - $sram_stack_gap}]
}

write_db $::env(STAGE_OUT)
