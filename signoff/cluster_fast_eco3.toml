#==============================================================================
# cluster_fast_eco3.toml
# Sign-off configuration of the grade's cluster after ECO 3
#==============================================================================

include = ["signoff/cluster_fast.limits.toml", "signoff/cluster_fast_power.toml",
           "signoff/cluster_common.toml"]
name    = "cluster_fast-eco3"
design  = "build/fast/eco3/src/design.json"

# The grade's build that the change started from
[vars]
grade = "build/fast"

# The final netlist is proved against the patched RTL synthesized with the
# grade's cells, not against the netlist of spare kinds that the patch maps.
[files]
synth = "build/fast/eco3/cluster/1_synth.v"
def   = "build/fast/cluster_eco3/6_final.def"
gds   = "build/fast/cluster_eco3/6_final.gds"

#---- Modes ----
[[mode]]
name = "func"
sdc  = ["constraints/cluster_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cluster_fast_shift.sdc"]

#---- Lanes ----
[[macro]]
name = "vse_lane"
lef  = "build/fast/lane_eco3/views/vse_lane.lef"
gds  = "build/fast/lane_eco3/6_final.gds"
lib  = { slow = "build/fast/lane_eco3/views/vse_lane_ss.lib", typical = "build/fast/lane_eco3/views/vse_lane_tt.lib", fast = "build/fast/lane_eco3/views/vse_lane_ff.lib" }
# the changed lane's own whole run
report = "build/signoff/lane_fast_eco3/report.json"

#---- Scan inputs in functional mode ----
# The grade's functional constraints declare the core scan inputs false for
# setup, so they count as asynchronous here.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
reason = "scan_en is 0 at every SE pin in functional mode, so the scan inputs reach only deselected SI pins and carry no data; shift mode times them at its period"

#---- Change against the start ----
# No cluster register is added, and the lanes keep their outline and pins.
[frozen]
start  = "$grade/cluster/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
# M8, M9 and the vias that reach them (V7, V8) carry the supply grid alone.
layers = ["V7", "M8", "V8", "M9"]

#---- Metal-only change ----
[[goal]]
figure = "eco3_cells_added"
value  = "cells_added"
max    = 0

[[goal]]
figure = "eco3_cells_removed"
value  = "cells_removed"
max    = 0

[[goal]]
figure = "eco3_cells_moved"
value  = "cells_moved"
max    = 0

[[goal]]
figure = "eco3_cells_resized"
value  = "cells_resized"
max    = 0
