#==============================================================================
# cluster_modes.toml
# Modes of the cluster at the 1.0 GHz core clock
#==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cluster_shift.sdc"]

