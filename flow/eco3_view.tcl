#==============================================================================
# eco3_view.tcl
# Outline and timing views of a level after ECO 3
#==============================================================================

# The stage's folder is build/fast/LEVEL_eco3, and the views are written as
# for the level itself.
set ::env(LEVEL) [regsub {_eco3$} $::env(LEVEL) {}]
source flow/abstract.tcl
