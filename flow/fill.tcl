#==============================================================================
# fill.tcl
# Decaps and fillers in the gaps of the rows
#==============================================================================

set both_corners    1
set clock_tree_built 1
source flow/setup.tcl

filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT)
