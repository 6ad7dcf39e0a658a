#==============================================================================
# cluster_fast.toml
# Sign-off configuration of the cluster at the 1.1 GHz grade
#==============================================================================

include = ["signoff/cluster_fast.limits.toml", "signoff/cluster_fast_power.toml",
           "signoff/cluster_common.toml"]
design  = "build/fast/src/design.json"

[files]
synth = "build/fast/cluster/1_synth.v"
def   = "build/fast/cluster/6_final.def"
gds   = "build/fast/cluster/6_final.gds"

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
lef  = "build/fast/lane/views/vse_lane.lef"
gds  = "build/fast/lane/6_final.gds"
lib  = { slow = "build/fast/lane/views/vse_lane_ss.lib", typical = "build/fast/lane/views/vse_lane_tt.lib", fast = "build/fast/lane/views/vse_lane_ff.lib" }
# the grade's own lane run
report = "build/signoff/lane_fast/report.json"

#---- Scan inputs in functional mode ----
# The grade's functional constraints declare the core scan inputs false for
# setup, so they count as asynchronous here.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
reason = "scan_en is 0 at every SE pin in functional mode, so the scan inputs reach only deselected SI pins and carry no data; shift mode times them at its period"
