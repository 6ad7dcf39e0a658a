#==============================================================================
# spare_eco_view.tcl
# Outline and timing views of a level after a spare ECO
#==============================================================================

# The stage's folder is build/fast/LEVEL_ECO (lane_eco3), and the views are
# written as for the level itself.
set ::env(LEVEL) [regsub {_eco\d+$} $::env(LEVEL) {}]
source flow/abstract.tcl
