#==============================================================================
# taps.tcl
# Well taps, end caps and rows cut around macros
#==============================================================================

source flow/setup.tcl

# A level may keep rows further from its macros' upper and lower edges than
# the halo of the other sides.
set halo_y [expr {[info exists tap_halo_y] ? $tap_halo_y : $macro_halo_other}]

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo_pin_side \
    -halo_width_y   $halo_y \
    -row_min_width  $row_min_width

write_db $::env(STAGE_OUT)
