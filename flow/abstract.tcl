#==============================================================================
# abstract.tcl
# Outline and timing views of a placed partition for its parent
#==============================================================================

source flow/setup.tcl

estimate_parasitics -placement

if {$timing_view_corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_REPORT)
} else {
    write_timing_model \
        -library_name ${design_top}_$timing_view_corner \
        -cell_name    $design_top \
        $::env(STAGE_REPORT)
}
