#==============================================================================
# global_place.tcl
# Timing-driven global placement
#==============================================================================

source flow/setup.tcl

global_placement \
    -timing_driven \
    -density     $place_density \
    -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max

write_db $::env(STAGE_OUT)
