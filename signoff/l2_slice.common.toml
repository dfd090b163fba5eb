# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cl_req_addr[0]", "cl_req_addr[1]", "cl_req_addr[2]", "cl_req_addr[3]", "cl_req_addr[4]"]
reason = "a request moves one 32-byte half-line, so the byte offset within it is not used"

[[allow]]
what = "constant_output"
names = ["log_awaddr[0]", "log_awaddr[1]", "log_awaddr[2]", "log_awaddr[3]", "log_awaddr[4]", "log_awaddr[5]",
    "log_awaddr[6]", "log_awid", "log_awlen", "log_awsize", "log_awburst", "log_awlock", "log_awcache", "log_awprot",
    "log_wstrb"]
reason = "every log burst is three full 32-byte beats from a 128-byte aligned address, with fixed AXI4 attributes"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.request"]
gated_by = ["u_ring_node.ring_running"]
reason = "request and acknowledge of the ring handshake, each through a sync_cell"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.clk_reset"]
modes = ["func"]
reason = "the ring side learns through a sync_cell that the clk domain is in reset"


[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reply_data", "u_ring_node.reply_unknown"]
reason = "the reply is held from the acknowledge to the next request, and the ring side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_data", "u_ring_node.request_write", "u_ring_node.request_address"]
reason = "the request is held from the request to its acknowledge, and the clk side loads it on the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
# The slice has no bump map of its own yet. We feed each rail as from bumps on a 50 um grid per rail with 16 um pads
# (VDD from (25, 25) um, VSS from (50, 50) um), at the points of its M9 straps under each pad, since a feed over all
# the straps hides the drop.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
