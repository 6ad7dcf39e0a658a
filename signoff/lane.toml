#==============================================================================
# lane.toml
# Sign-off configuration of the lane partition
#==============================================================================

include = ["signoff/lane.limits.toml", "signoff/lane_power.toml",
           "signoff/lane_common.toml", "signoff/lane_modes.toml"]
design  = "designs/lane.json"

[files]
synth = "build/lane/1_synth.v"
def   = "build/lane/6_final.def"
gds   = "build/lane/6_final.gds"
