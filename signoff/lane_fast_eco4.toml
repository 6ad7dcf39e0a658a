#==============================================================================
# lane_fast_eco4.toml
# Sign-off configuration of the grade's lane after ECO 4
#==============================================================================

include = ["signoff/lane_fast.limits.toml", "signoff/lane_fast_power.toml",
           "signoff/lane_fast_ports.toml", "signoff/lane_common.toml"]
name    = "lane_fast-eco4"
design  = "build/fast/eco4/src/designs/lane.json"

# The ECO 3 revision's lane, which the change started from
[vars]
eco3 = "build/fast/lane_eco3"

# The final netlist is proved against the patched RTL synthesized with the
# grade's cells, not against the netlist of spare kinds that the patch maps.
[files]
synth = "build/fast/eco4/lane/1_synth.v"
def   = "build/fast/lane_eco4/6_final.def"
gds   = "build/fast/lane_eco4/6_final.gds"

#---- Modes ----
[[mode]]
name = "func"
sdc  = ["constraints/lane_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_fast_shift.sdc"]

#---- Change against the start ----
# ECO 4 starts from the ECO 3 revision's final layout. Its two flops are
# spare flops, sinks of the grade's tree already, so the tree keeps its
# cells, places and sinks.
[frozen]
start = "$eco3/6_final.def"
keep  = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

#---- Metal-only change ----
[[goal]]
figure = "eco4_cells_added"
value  = "cells_added"
max    = 0

[[goal]]
figure = "eco4_cells_removed"
value  = "cells_removed"
max    = 0

[[goal]]
figure = "eco4_cells_moved"
value  = "cells_moved"
max    = 0

[[goal]]
figure = "eco4_cells_resized"
value  = "cells_resized"
max    = 0
