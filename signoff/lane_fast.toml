#==============================================================================
# lane_fast.toml
# Sign-off configuration of the lane at the 1.1 GHz grade
#==============================================================================

include = ["signoff/lane_fast.limits.toml", "signoff/lane_fast_power.toml",
           "signoff/lane_fast_ports.toml", "signoff/lane_common.toml"]
design  = "build/fast/src/designs/lane.json"

[files]
synth = "build/fast/lane/1_synth.v"
def   = "build/fast/lane/6_final.def"
gds   = "build/fast/lane/6_final.gds"

#---- Modes ----
[[mode]]
name = "func"
sdc  = ["constraints/lane_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_fast_shift.sdc"]
