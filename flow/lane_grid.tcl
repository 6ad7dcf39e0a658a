#==============================================================================
# lane_grid.tcl
# Lane supply grid on M1 to M6 with M6 straps as pins
#==============================================================================

source flow/setup.tcl

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

#---- Connections ----
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#---- Strap offsets ----
# VDD straps stand symmetric about the middle of the core, and each VSS
# strap half a pitch above its VDD strap, so both sets map onto themselves
# when the lane is turned MX. Offsets are strap centres, worked out in
# database units to keep them exact. Where the core height is a whole number
# of pitches, the outer VDD straps sit on the core edges.
set height_dbu [$core dy]
set pitch_dbu  [expr {round($grid_m6_pitch * $dbu)}]
set offset_dbu [expr {($height_dbu % $pitch_dbu) / 2}]
set m6_offset  [expr {double($offset_dbu) / $dbu}]
set m6_spacing [expr {$grid_m6_pitch / 2 - $grid_m6_width}]
set m5_spacing [expr {$grid_m5_pitch / 2 - $grid_m5_width}]
puts [format "grid: M6 VDD straps from %.3f um above the core, every %.2f um" $m6_offset $grid_m6_pitch]

#---- Standard cell grid ----
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing $m5_spacing -pitch $grid_m5_pitch -offset $grid_m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing $m6_spacing -pitch $grid_m6_pitch -offset $m6_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

#---- SRAM grid ----
# The SRAMs' supply rails lie on M4 under the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

#---- Check ----
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
