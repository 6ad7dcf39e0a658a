#==============================================================================
# cluster_eco1.toml
# Disturbance of the cluster's first ECO against the base
#==============================================================================

# ECO 1 alone, for the frozen check and its goal; the whole sign-off is that
# of the eco revision, which holds both changes.
include = ["signoff/cluster.limits.toml", "signoff/cluster_power.toml",
           "signoff/cluster_common.toml", "signoff/cluster_modes.toml"]
name    = "cluster-eco1"
design  = "build/eco1/src/design.json"

# The cluster's own logic does not change, so its synthesized netlist is the
# base's.
[files]
synth = "build/cluster/1_synth.v"
def   = "build/eco1/cluster/6_final.def"
gds   = "build/eco1/cluster/6_final.gds"

#---- Lanes ----
[[macro]]
name = "vse_lane"
lef  = "build/eco1/lane/views/vse_lane.lef"
gds  = "build/eco1/lane/6_final.gds"
lib  = { slow = "build/eco1/lane/views/vse_lane_ss.lib", typical = "build/eco1/lane/views/vse_lane_tt.lib", fast = "build/eco1/lane/views/vse_lane_ff.lib" }
# the eco lane's own whole run
report = "build/signoff/lane_eco1/report.json"

#---- Change against the start ----
# The cluster's layout is the start's, byte for byte, with the new lane
# views, so the change is judged on its netlist.
[frozen]
start = "build/cluster/6_final.v"
keep  = ["ports", "netlist", "logic", "clock_tree"]

#---- Disturbance ----
# ECO 1 may add or move at most 1% of the cluster's own instances. No
# cell can move, since the layout is the start's.
[[goal]]
figure = "eco_disturbance_pct"
value  = "100.0 * (cells_added + cells_resized) / placed_cells"
max    = 1.0
