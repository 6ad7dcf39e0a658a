#==============================================================================
# cluster_common.toml
# Sign-off settings that every revision and grade of the cluster shares
#==============================================================================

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

#---- Scan ports ----
# In functional mode the chains carry no data, and their ports keep half
# the period outside.
[[timing.port]]
name      = ["scan_in[36]", "scan_out[36]"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# Shift mode runs both clocks at 10 ns; ports keep 30% of that outside.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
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

# The lanes take the raw reset pins and release them through their own
# two-flop synchronizers, which the lane's sign-off checks.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_lane*.rst_n", "u_lane*.ring_rst_n"]
reason = "reset pins of the hardened lanes, synchronized inside each lane"

#---- Structure ----
[[allow]]
what   = "constant_output"
names  = ["result_tdata[57]", "result_tdata[58]", "result_tdata[59]", "result_tdata[60]", "result_tdata[61]", "result_tdata[62]", "result_tdata[63]"]
reason = "reserved bits of the result word, 0 by the interface"

[[allow]]
what   = "unread_input"
names  = ["fill_tlast", "query_tlast"]
reason = "beat counts end packets and queries; the interface leaves TLAST unused on both inputs"

#---- Scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"
