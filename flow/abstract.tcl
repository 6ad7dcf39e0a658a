#==============================================================================
# abstract.tcl
# Outline and timing views of a routed partition for its parent
#==============================================================================

set clock_tree_built 1
source flow/setup.tcl

# The view holds one corner's delays on the extracted wires of the final
# stage, so that the fast view keeps the fast clock-to-output.
read_spef [file rootname $::env(STAGE_IN)].spef
read_constraints

if {$timing_view_corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_REPORT)
} else {
    write_timing_model \
        -library_name ${design_top}_$timing_view_corner \
        -cell_name    $design_top \
        $::env(STAGE_REPORT)
}
