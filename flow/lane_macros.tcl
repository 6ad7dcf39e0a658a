#==============================================================================
# lane_macros.tcl
# SRAM columns, halos and keep-outs
#==============================================================================

source flow/setup.tcl

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Macro corners on the M4 track pitch keep their pins on track.
proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

#---- Find the SRAMs ----
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $sram_instance_pattern $name -> bank position]} {
        error "macros: $name does not match the SRAM pattern"
    }
    lappend srams [list $bank $position [$inst getName] $inst]
}
if {[llength $srams] != 4} {
    error "macros: expected 4 SRAMs, found [llength $srams]"
}

#---- Place the columns ----
# SRAM 1 stands flush with the north edge of the core and SRAM 0 below it,
# leaving the strip along the south edge to the port logic. The gap between
# them keeps SRAM 0's blockage clear of SRAM 1's lowest pin, which stands
# 48 nm above its edge and cannot be reached when the two abut.
foreach sram [lsort -index 2 $srams] {
    lassign $sram bank position name inst
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set top    [snap_down [expr {$core_uy - $height}] 0.048]
    set y      [expr {$top - (1 - $position) * ($height + $sram_stack_gap)}]
    if {[dict get $sram_bank_edge $bank] eq "west"} {
        set x $core_lx
    } else {
        set x [expr {$core_ux - $width}]
    }
    set orient [dict get $sram_bank_orient $bank]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %s bank %d SRAM %d at %.3f %.3f %s" $name $bank $position $x $y $orient]
}

#---- Keep-outs ----
# The pin side gets a wider halo than the others, for the buffers that
# hold and repair place in front of the pins.
foreach sram $srams {
    lassign $sram bank position name inst
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu - $macro_halo_other}]
    set ly [expr {double([$box yMin]) / $dbu - $macro_halo_other}]
    set ux [expr {double([$box xMax]) / $dbu + $macro_halo_other}]
    set uy [expr {double([$box yMax]) / $dbu + $macro_halo_other}]
    if {[dict get $sram_bank_edge $bank] eq "west"} {
        set ux [expr {double([$box xMax]) / $dbu + $macro_halo_pin_side}]
    } else {
        set lx [expr {double([$box xMin]) / $dbu - $macro_halo_pin_side}]
    }
    set lx [expr {max($lx, $core_lx)}]
    set ly [expr {max($ly, $core_ly)}]
    set ux [expr {min($ux, $core_ux)}]
    set uy [expr {min($uy, $core_uy)}]
    create_blockage -region [list $lx $ly $ux $uy]
}

write_db $::env(STAGE_OUT)
