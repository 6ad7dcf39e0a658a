#==============================================================================
# lane_eco1.toml
# Disturbance of the lane's first ECO against the base
#==============================================================================

# ECO 1 alone, for the frozen check and its goal; the whole sign-off is that
# of the eco revision, which holds both changes.
include = ["signoff/lane.limits.toml", "signoff/lane_power.toml",
           "signoff/lane_common.toml", "signoff/lane_modes.toml"]
name    = "lane-eco1"
design  = "build/eco1/src/designs/lane.json"

[files]
synth = "build/eco1/lane/1_synth.v"
def   = "build/eco1/lane/6_final.def"
gds   = "build/eco1/lane/6_final.gds"

#---- Change against the start ----
[frozen]
start = "build/lane/6_final.def"
keep  = ["pins", "pin_order", "outline", "clock_tree"]
# ECO 1's margin flops join existing clock leaves.
except = ["u_regs.margin_q*"]
reason = "the tree keeps its cells and places; only ECO 1's margin flops are added as sinks"

#---- Disturbance ----
# ECO 1 may add or move at most 1% of the lane's instances.
[[goal]]
figure = "eco_disturbance_pct"
value  = "100.0 * (cells_added + cells_moved + cells_resized) / placed_cells"
max    = 1.0
