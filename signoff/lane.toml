#==============================================================================
# lane.toml
# Sign-off configuration of the lane partition
#==============================================================================

include = "signoff/lane.limits.toml"
design  = "designs/lane.json"

[files]
synth = "build/lane/1_synth.v"
def   = "build/lane/6_final.def"
gds   = "build/lane/6_final.gds"

#---- Modes ----
[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

#---- Memories ----
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

#---- Boundary budgets ----
# The cluster may use 60% of the core period on each side of a lane pin.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# Shift mode runs both clocks at 10 ns; ports keep 60% of that outside.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

#---- Scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"
