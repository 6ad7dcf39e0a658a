#==============================================================================
# lane_fast_shift.sdc
# Lane constraints of the 1.1 GHz grade, scan shift mode
#==============================================================================

# The shift clocks are those of release 1.0. The period bounds the crossings.
set core_period 909
source constraints/lane_shift.sdc

source constraints/lane_fast_budget.sdc
