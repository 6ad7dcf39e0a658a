#==============================================================================
# cluster.toml
# Sign-off configuration of the cluster top
#==============================================================================

include = "signoff/cluster.limits.toml"
design  = "design.json"

[files]
synth = "build/cluster/1_synth.v"
def   = "build/cluster/6_final.def"
gds   = "build/cluster/6_final.gds"

#---- Modes ----
[[mode]]
name = "func"
sdc  = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cluster_shift.sdc"]

#---- Memories ----
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

#---- Scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"
