#==============================================================================
# lane_eco.toml
# Sign-off configuration of the lane's eco revision
#==============================================================================

include = ["signoff/lane.limits.toml", "signoff/lane_power.toml",
           "signoff/lane_common.toml", "signoff/lane_modes.toml"]
name    = "lane-eco"
design  = "build/eco2/src/designs/lane.json"

[files]
synth = "build/eco2/lane/1_synth.v"
def   = "build/eco2/lane/6_final.def"
gds   = "build/eco2/lane/6_final.gds"

#---- Change against the start ----
[frozen]
start = "build/eco1/lane/6_final.def"
keep  = ["pins", "pin_order", "outline", "clock_tree"]
# ECO 2's flag, its event and the pass records join existing clock leaves.
except = ["u_regs.flag_q*", "u_scheduler.all_drop_event*", "u_scheduler.g_bank*.admitted_q*",
          "u_scheduler.g_bank*.survived_q*"]
reason = "the tree keeps its cells and places; only ECO 2's new flops are added as sinks"

#---- Disturbance ----
# ECO 2 may add or move at most 1% of the lane's instances.
[[goal]]
figure = "eco_disturbance_pct"
value  = "100.0 * (cells_added + cells_moved + cells_resized) / placed_cells"
max    = 1.0
