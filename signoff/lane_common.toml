#==============================================================================
# lane_common.toml
# Sign-off settings that every revision and grade of the lane shares
#==============================================================================

#---- Memories ----
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The cluster's memories, for the bench that tests the lane where it stands
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

#---- Boundary budgets ----
# The cluster may use 60% of the core period on each side of a lane pin, at
# every grade.
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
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

#---- Clock-domain crossings ----
# Toggles and reset flags of the ring node cross through two-flop
# synchronizers.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_ack", "u_ring_node.core_flag", "u_ring_node.req_toggle", "u_ring_node.ring_ack", "u_ring_node.ring_flag", "u_ring_node.rsp_toggle"]
reason = "request and reply toggles and the reset handshake of the ring node"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.capture", "u_ring_reset.settle"]
reason = "ring reset pin, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.capture", "u_core_reset.settle"]
reason = "core reset pin, asserted asynchronously and released through two flops"

# Request and reply registers hold still while their toggle crosses, and
# are read only once the toggle has come through its synchronizer.
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.rsp_data", "u_ring_node.rsp_error"]
reason = "reply held on the core side, read after the reply toggle is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_addr", "u_ring_node.req_wdata", "u_ring_node.req_write"]
reason = "request held on the ring side, used after the request toggle is synchronized"

#---- Scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"
