#==============================================================================
# cluster.toml
# Sign-off configuration of the cluster top
#==============================================================================

include = ["signoff/cluster.limits.toml", "signoff/cluster_power.toml",
           "signoff/cluster_common.toml", "signoff/cluster_modes.toml"]
design  = "design.json"

[files]
synth = "build/cluster/1_synth.v"
def   = "build/cluster/6_final.def"
gds   = "build/cluster/6_final.gds"

#---- Lanes ----
[[macro]]
name = "vse_lane"
lef  = "build/lane/views/vse_lane.lef"
gds  = "build/lane/6_final.gds"
lib  = { slow = "build/lane/views/vse_lane_ss.lib", typical = "build/lane/views/vse_lane_tt.lib", fast = "build/lane/views/vse_lane_ff.lib" }
