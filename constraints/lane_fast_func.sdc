#==============================================================================
# lane_fast_func.sdc
# Lane constraints of the 1.1 GHz grade, functional mode
#==============================================================================

set core_period 909
source constraints/lane_func.sdc

source constraints/lane_fast_budget.sdc
