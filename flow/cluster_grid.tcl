#==============================================================================
# cluster_grid.tcl
# Cluster supply grid on M7 to M9 down to the lanes' M6 straps
#==============================================================================

source flow/setup.tcl
source flow/cluster_geometry.tcl

set dbu      [$block getDbUnitsPerMicron]
set geometry [cluster_geometry]
set core     [$block getCoreArea]
set core_lx  [expr {double([$core xMin]) / $dbu}]
set core_ly  [expr {double([$core yMin]) / $dbu}]

#---- Connections ----
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#---- Phases ----
# The lowest VDD strap of the lane's M6 pins sets the phase of every
# horizontal strap. The lane's pattern is symmetric, so MX lanes share it.
set lowest Inf
foreach mterm [[[ord::get_db] findMaster $lane_master] getMTerms] {
    if {[$mterm getName] ne "VDD"} continue
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "M6"} {
                set lowest [expr {min($lowest, double([$shape yMin] + [$shape yMax]) / 2 / $dbu)}]
            }
        }
    }
}
lassign [dict get $geometry lanes 1] lane_x lane_y
set m6_offset [expr {fmod($lane_y + $lowest - $core_ly, $grid_m6_pitch)}]
set m8_offset [expr {fmod($m6_offset + $grid_m6_pitch / 4, $grid_m6_pitch)}]
set m9_offset [expr {fmod($lane_x + $grid_m9_offset - $core_lx, $grid_m9_pitch)}]
# Stripe offsets place a strap's centre line, so the M7 VDD straps include
# those under the M9 VDD straps.
set m7_offset [expr {fmod($m9_offset, $grid_m7_pitch)}]
puts [format "grid: M6 VDD from %.3f, M8 VDD from %.3f above the core; M9 VDD from %.3f right of it" $m6_offset $m8_offset $m9_offset]
puts [format "grid: M7 lands on each lane at x %.3f + k * %.2f (VDD) and %.3f + k * %.2f (VSS)" \
    [expr {fmod($grid_m9_offset, $grid_m7_pitch)}] $grid_m7_pitch \
    [expr {fmod($grid_m9_offset + $grid_m7_pitch / 2, $grid_m7_pitch)}] $grid_m7_pitch]

#---- Standard cell grid ----
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing [expr {$grid_m5_pitch / 2 - $grid_m5_width}] \
    -pitch $grid_m5_pitch -offset $grid_m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing [expr {$grid_m6_pitch / 2 - $grid_m6_width}] \
    -pitch $grid_m6_pitch -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing [expr {$grid_m7_pitch / 2 - $grid_m7_width}] \
    -pitch $grid_m7_pitch -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -spacing [expr {$grid_m8_pitch / 2 - $grid_m8_width}] \
    -pitch $grid_m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $grid_m9_width -spacing [expr {$grid_m9_pitch / 2 - $grid_m9_width}] \
    -pitch $grid_m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid_v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $grid_cut_pitch $grid_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $grid_cut_pitch $grid_cut_pitch]

#---- Lanes ----
# Current enters a lane only where an M7 strap crosses one of its M6 straps
# of the same net.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $grid_v6_cut_pitch

#---- Buffers ----
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

#---- Check ----
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
