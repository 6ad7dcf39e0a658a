#==============================================================================
# taps.tcl
# Well taps, end caps and rows cut around macros
#==============================================================================

source flow/setup.tcl

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo_pin_side \
    -halo_width_y   $macro_halo_other \
    -row_min_width  $row_min_width

write_db $::env(STAGE_OUT)
