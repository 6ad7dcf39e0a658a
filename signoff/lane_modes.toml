#==============================================================================
# lane_modes.toml
# Modes of the lane at the 1.0 GHz core clock
#==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

