include = "signoff/l2_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/l2_slice/synth/l2_slice.v"
def = "build/l2_slice/final/l2_slice.def"
gds = "build/l2_slice/final/l2_slice.gds"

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
# written by flow/power_sources.py from the M9 straps of the floorplan DEF
sources.VDD = [
    ["M9", 32.212, 19.000],
    ["M9", 32.212, 25.000],
    ["M9", 32.212, 31.000],
    ["M9", 26.812, 19.000],
    ["M9", 26.812, 25.000],
    ["M9", 26.812, 31.000],
    ["M9", 21.412, 19.000],
    ["M9", 21.412, 25.000],
    ["M9", 21.412, 31.000],
    ["M9", 80.812, 19.000],
    ["M9", 80.812, 25.000],
    ["M9", 80.812, 31.000],
    ["M9", 75.412, 19.000],
    ["M9", 75.412, 25.000],
    ["M9", 75.412, 31.000],
    ["M9", 70.012, 19.000],
    ["M9", 70.012, 25.000],
    ["M9", 70.012, 31.000],
    ["M9", 129.412, 19.000],
    ["M9", 129.412, 25.000],
    ["M9", 129.412, 31.000],
    ["M9", 124.012, 19.000],
    ["M9", 124.012, 25.000],
    ["M9", 124.012, 31.000],
    ["M9", 118.612, 19.000],
    ["M9", 118.612, 25.000],
    ["M9", 118.612, 31.000],
    ["M9", 178.012, 19.000],
    ["M9", 178.012, 25.000],
    ["M9", 178.012, 31.000],
    ["M9", 172.612, 19.000],
    ["M9", 172.612, 25.000],
    ["M9", 172.612, 31.000],
    ["M9", 167.212, 19.000],
    ["M9", 167.212, 25.000],
    ["M9", 167.212, 31.000],
    ["M9", 232.012, 19.000],
    ["M9", 232.012, 25.000],
    ["M9", 232.012, 31.000],
    ["M9", 226.612, 19.000],
    ["M9", 226.612, 25.000],
    ["M9", 226.612, 31.000],
    ["M9", 221.212, 19.000],
    ["M9", 221.212, 25.000],
    ["M9", 221.212, 31.000],
    ["M9", 280.612, 19.000],
    ["M9", 280.612, 25.000],
    ["M9", 280.612, 31.000],
    ["M9", 275.212, 19.000],
    ["M9", 275.212, 25.000],
    ["M9", 275.212, 31.000],
    ["M9", 269.812, 19.000],
    ["M9", 269.812, 25.000],
    ["M9", 269.812, 31.000],
    ["M9", 329.212, 19.000],
    ["M9", 329.212, 25.000],
    ["M9", 329.212, 31.000],
    ["M9", 323.812, 19.000],
    ["M9", 323.812, 25.000],
    ["M9", 323.812, 31.000],
    ["M9", 318.412, 19.000],
    ["M9", 318.412, 25.000],
    ["M9", 318.412, 31.000],
    ["M9", 32.212, 69.000],
    ["M9", 32.212, 75.000],
    ["M9", 32.212, 81.000],
    ["M9", 26.812, 69.000],
    ["M9", 26.812, 75.000],
    ["M9", 26.812, 81.000],
    ["M9", 21.412, 69.000],
    ["M9", 21.412, 75.000],
    ["M9", 21.412, 81.000],
    ["M9", 80.812, 69.000],
    ["M9", 80.812, 75.000],
    ["M9", 80.812, 81.000],
    ["M9", 75.412, 69.000],
    ["M9", 75.412, 75.000],
    ["M9", 75.412, 81.000],
    ["M9", 70.012, 69.000],
    ["M9", 70.012, 75.000],
    ["M9", 70.012, 81.000],
    ["M9", 129.412, 69.000],
    ["M9", 129.412, 75.000],
    ["M9", 129.412, 81.000],
    ["M9", 124.012, 69.000],
    ["M9", 124.012, 75.000],
    ["M9", 124.012, 81.000],
    ["M9", 118.612, 69.000],
    ["M9", 118.612, 75.000],
    ["M9", 118.612, 81.000],
    ["M9", 178.012, 69.000],
    ["M9", 178.012, 75.000],
    ["M9", 178.012, 81.000],
    ["M9", 172.612, 69.000],
    ["M9", 172.612, 75.000],
    ["M9", 172.612, 81.000],
    ["M9", 167.212, 69.000],
    ["M9", 167.212, 75.000],
    ["M9", 167.212, 81.000],
    ["M9", 232.012, 69.000],
    ["M9", 232.012, 75.000],
    ["M9", 232.012, 81.000],
    ["M9", 226.612, 69.000],
    ["M9", 226.612, 75.000],
    ["M9", 226.612, 81.000],
    ["M9", 221.212, 69.000],
    ["M9", 221.212, 75.000],
    ["M9", 221.212, 81.000],
    ["M9", 280.612, 69.000],
    ["M9", 280.612, 75.000],
    ["M9", 280.612, 81.000],
    ["M9", 275.212, 69.000],
    ["M9", 275.212, 75.000],
    ["M9", 275.212, 81.000],
    ["M9", 269.812, 69.000],
    ["M9", 269.812, 75.000],
    ["M9", 269.812, 81.000],
    ["M9", 329.212, 69.000],
    ["M9", 329.212, 75.000],
    ["M9", 329.212, 81.000],
    ["M9", 323.812, 69.000],
    ["M9", 323.812, 75.000],
    ["M9", 323.812, 81.000],
    ["M9", 318.412, 69.000],
    ["M9", 318.412, 75.000],
    ["M9", 318.412, 81.000],
    ["M9", 32.212, 119.000],
    ["M9", 32.212, 125.000],
    ["M9", 32.212, 131.000],
    ["M9", 26.812, 119.000],
    ["M9", 26.812, 125.000],
    ["M9", 26.812, 131.000],
    ["M9", 21.412, 119.000],
    ["M9", 21.412, 125.000],
    ["M9", 21.412, 131.000],
    ["M9", 80.812, 119.000],
    ["M9", 80.812, 125.000],
    ["M9", 80.812, 131.000],
    ["M9", 75.412, 119.000],
    ["M9", 75.412, 125.000],
    ["M9", 75.412, 131.000],
    ["M9", 70.012, 119.000],
    ["M9", 70.012, 125.000],
    ["M9", 70.012, 131.000],
    ["M9", 129.412, 119.000],
    ["M9", 129.412, 125.000],
    ["M9", 129.412, 131.000],
    ["M9", 124.012, 119.000],
    ["M9", 124.012, 125.000],
    ["M9", 124.012, 131.000],
    ["M9", 118.612, 119.000],
    ["M9", 118.612, 125.000],
    ["M9", 118.612, 131.000],
    ["M9", 178.012, 119.000],
    ["M9", 178.012, 125.000],
    ["M9", 178.012, 131.000],
    ["M9", 172.612, 119.000],
    ["M9", 172.612, 125.000],
    ["M9", 172.612, 131.000],
    ["M9", 167.212, 119.000],
    ["M9", 167.212, 125.000],
    ["M9", 167.212, 131.000],
    ["M9", 232.012, 119.000],
    ["M9", 232.012, 125.000],
    ["M9", 232.012, 131.000],
    ["M9", 226.612, 119.000],
    ["M9", 226.612, 125.000],
    ["M9", 226.612, 131.000],
    ["M9", 221.212, 119.000],
    ["M9", 221.212, 125.000],
    ["M9", 221.212, 131.000],
    ["M9", 280.612, 119.000],
    ["M9", 280.612, 125.000],
    ["M9", 280.612, 131.000],
    ["M9", 275.212, 119.000],
    ["M9", 275.212, 125.000],
    ["M9", 275.212, 131.000],
    ["M9", 269.812, 119.000],
    ["M9", 269.812, 125.000],
    ["M9", 269.812, 131.000],
    ["M9", 329.212, 119.000],
    ["M9", 329.212, 125.000],
    ["M9", 329.212, 131.000],
    ["M9", 323.812, 119.000],
    ["M9", 323.812, 125.000],
    ["M9", 323.812, 131.000],
    ["M9", 318.412, 119.000],
    ["M9", 318.412, 125.000],
    ["M9", 318.412, 131.000],
    ["M9", 32.212, 169.000],
    ["M9", 32.212, 175.000],
    ["M9", 32.212, 181.000],
    ["M9", 26.812, 169.000],
    ["M9", 26.812, 175.000],
    ["M9", 26.812, 181.000],
    ["M9", 21.412, 169.000],
    ["M9", 21.412, 175.000],
    ["M9", 21.412, 181.000],
    ["M9", 80.812, 169.000],
    ["M9", 80.812, 175.000],
    ["M9", 80.812, 181.000],
    ["M9", 75.412, 169.000],
    ["M9", 75.412, 175.000],
    ["M9", 75.412, 181.000],
    ["M9", 70.012, 169.000],
    ["M9", 70.012, 175.000],
    ["M9", 70.012, 181.000],
    ["M9", 129.412, 169.000],
    ["M9", 129.412, 175.000],
    ["M9", 129.412, 181.000],
    ["M9", 124.012, 169.000],
    ["M9", 124.012, 175.000],
    ["M9", 124.012, 181.000],
    ["M9", 118.612, 169.000],
    ["M9", 118.612, 175.000],
    ["M9", 118.612, 181.000],
    ["M9", 178.012, 169.000],
    ["M9", 178.012, 175.000],
    ["M9", 178.012, 181.000],
    ["M9", 172.612, 169.000],
    ["M9", 172.612, 175.000],
    ["M9", 172.612, 181.000],
    ["M9", 167.212, 169.000],
    ["M9", 167.212, 175.000],
    ["M9", 167.212, 181.000],
    ["M9", 232.012, 169.000],
    ["M9", 232.012, 175.000],
    ["M9", 232.012, 181.000],
    ["M9", 226.612, 169.000],
    ["M9", 226.612, 175.000],
    ["M9", 226.612, 181.000],
    ["M9", 221.212, 169.000],
    ["M9", 221.212, 175.000],
    ["M9", 221.212, 181.000],
    ["M9", 280.612, 169.000],
    ["M9", 280.612, 175.000],
    ["M9", 280.612, 181.000],
    ["M9", 275.212, 169.000],
    ["M9", 275.212, 175.000],
    ["M9", 275.212, 181.000],
    ["M9", 269.812, 169.000],
    ["M9", 269.812, 175.000],
    ["M9", 269.812, 181.000],
    ["M9", 329.212, 169.000],
    ["M9", 329.212, 175.000],
    ["M9", 329.212, 181.000],
    ["M9", 323.812, 169.000],
    ["M9", 323.812, 175.000],
    ["M9", 323.812, 181.000],
    ["M9", 318.412, 169.000],
    ["M9", 318.412, 175.000],
    ["M9", 318.412, 181.000],
    ["M9", 32.212, 219.000],
    ["M9", 32.212, 225.000],
    ["M9", 32.212, 231.000],
    ["M9", 26.812, 219.000],
    ["M9", 26.812, 225.000],
    ["M9", 26.812, 231.000],
    ["M9", 21.412, 219.000],
    ["M9", 21.412, 225.000],
    ["M9", 21.412, 231.000],
    ["M9", 80.812, 219.000],
    ["M9", 80.812, 225.000],
    ["M9", 80.812, 231.000],
    ["M9", 75.412, 219.000],
    ["M9", 75.412, 225.000],
    ["M9", 75.412, 231.000],
    ["M9", 70.012, 219.000],
    ["M9", 70.012, 225.000],
    ["M9", 70.012, 231.000],
    ["M9", 129.412, 219.000],
    ["M9", 129.412, 225.000],
    ["M9", 129.412, 231.000],
    ["M9", 124.012, 219.000],
    ["M9", 124.012, 225.000],
    ["M9", 124.012, 231.000],
    ["M9", 118.612, 219.000],
    ["M9", 118.612, 225.000],
    ["M9", 118.612, 231.000],
    ["M9", 178.012, 219.000],
    ["M9", 178.012, 225.000],
    ["M9", 178.012, 231.000],
    ["M9", 172.612, 219.000],
    ["M9", 172.612, 225.000],
    ["M9", 172.612, 231.000],
    ["M9", 167.212, 219.000],
    ["M9", 167.212, 225.000],
    ["M9", 167.212, 231.000],
    ["M9", 232.012, 219.000],
    ["M9", 232.012, 225.000],
    ["M9", 232.012, 231.000],
    ["M9", 226.612, 219.000],
    ["M9", 226.612, 225.000],
    ["M9", 226.612, 231.000],
    ["M9", 221.212, 219.000],
    ["M9", 221.212, 225.000],
    ["M9", 221.212, 231.000],
    ["M9", 280.612, 219.000],
    ["M9", 280.612, 225.000],
    ["M9", 280.612, 231.000],
    ["M9", 275.212, 219.000],
    ["M9", 275.212, 225.000],
    ["M9", 275.212, 231.000],
    ["M9", 269.812, 219.000],
    ["M9", 269.812, 225.000],
    ["M9", 269.812, 231.000],
    ["M9", 329.212, 219.000],
    ["M9", 329.212, 225.000],
    ["M9", 329.212, 231.000],
    ["M9", 323.812, 219.000],
    ["M9", 323.812, 225.000],
    ["M9", 323.812, 231.000],
    ["M9", 318.412, 219.000],
    ["M9", 318.412, 225.000],
    ["M9", 318.412, 231.000],
]
sources.VSS = [
    ["M9", 56.512, 44.000],
    ["M9", 56.512, 50.000],
    ["M9", 56.512, 56.000],
    ["M9", 51.112, 44.000],
    ["M9", 51.112, 50.000],
    ["M9", 51.112, 56.000],
    ["M9", 45.712, 44.000],
    ["M9", 45.712, 50.000],
    ["M9", 45.712, 56.000],
    ["M9", 105.112, 44.000],
    ["M9", 105.112, 50.000],
    ["M9", 105.112, 56.000],
    ["M9", 99.712, 44.000],
    ["M9", 99.712, 50.000],
    ["M9", 99.712, 56.000],
    ["M9", 94.312, 44.000],
    ["M9", 94.312, 50.000],
    ["M9", 94.312, 56.000],
    ["M9", 153.712, 44.000],
    ["M9", 153.712, 50.000],
    ["M9", 153.712, 56.000],
    ["M9", 148.312, 44.000],
    ["M9", 148.312, 50.000],
    ["M9", 148.312, 56.000],
    ["M9", 142.912, 44.000],
    ["M9", 142.912, 50.000],
    ["M9", 142.912, 56.000],
    ["M9", 207.712, 44.000],
    ["M9", 207.712, 50.000],
    ["M9", 207.712, 56.000],
    ["M9", 202.312, 44.000],
    ["M9", 202.312, 50.000],
    ["M9", 202.312, 56.000],
    ["M9", 196.912, 44.000],
    ["M9", 196.912, 50.000],
    ["M9", 196.912, 56.000],
    ["M9", 256.312, 44.000],
    ["M9", 256.312, 50.000],
    ["M9", 256.312, 56.000],
    ["M9", 250.912, 44.000],
    ["M9", 250.912, 50.000],
    ["M9", 250.912, 56.000],
    ["M9", 245.512, 44.000],
    ["M9", 245.512, 50.000],
    ["M9", 245.512, 56.000],
    ["M9", 304.912, 44.000],
    ["M9", 304.912, 50.000],
    ["M9", 304.912, 56.000],
    ["M9", 299.512, 44.000],
    ["M9", 299.512, 50.000],
    ["M9", 299.512, 56.000],
    ["M9", 294.112, 44.000],
    ["M9", 294.112, 50.000],
    ["M9", 294.112, 56.000],
    ["M9", 56.512, 94.000],
    ["M9", 56.512, 100.000],
    ["M9", 56.512, 106.000],
    ["M9", 51.112, 94.000],
    ["M9", 51.112, 100.000],
    ["M9", 51.112, 106.000],
    ["M9", 45.712, 94.000],
    ["M9", 45.712, 100.000],
    ["M9", 45.712, 106.000],
    ["M9", 105.112, 94.000],
    ["M9", 105.112, 100.000],
    ["M9", 105.112, 106.000],
    ["M9", 99.712, 94.000],
    ["M9", 99.712, 100.000],
    ["M9", 99.712, 106.000],
    ["M9", 94.312, 94.000],
    ["M9", 94.312, 100.000],
    ["M9", 94.312, 106.000],
    ["M9", 153.712, 94.000],
    ["M9", 153.712, 100.000],
    ["M9", 153.712, 106.000],
    ["M9", 148.312, 94.000],
    ["M9", 148.312, 100.000],
    ["M9", 148.312, 106.000],
    ["M9", 142.912, 94.000],
    ["M9", 142.912, 100.000],
    ["M9", 142.912, 106.000],
    ["M9", 207.712, 94.000],
    ["M9", 207.712, 100.000],
    ["M9", 207.712, 106.000],
    ["M9", 202.312, 94.000],
    ["M9", 202.312, 100.000],
    ["M9", 202.312, 106.000],
    ["M9", 196.912, 94.000],
    ["M9", 196.912, 100.000],
    ["M9", 196.912, 106.000],
    ["M9", 256.312, 94.000],
    ["M9", 256.312, 100.000],
    ["M9", 256.312, 106.000],
    ["M9", 250.912, 94.000],
    ["M9", 250.912, 100.000],
    ["M9", 250.912, 106.000],
    ["M9", 245.512, 94.000],
    ["M9", 245.512, 100.000],
    ["M9", 245.512, 106.000],
    ["M9", 304.912, 94.000],
    ["M9", 304.912, 100.000],
    ["M9", 304.912, 106.000],
    ["M9", 299.512, 94.000],
    ["M9", 299.512, 100.000],
    ["M9", 299.512, 106.000],
    ["M9", 294.112, 94.000],
    ["M9", 294.112, 100.000],
    ["M9", 294.112, 106.000],
    ["M9", 56.512, 144.000],
    ["M9", 56.512, 150.000],
    ["M9", 56.512, 156.000],
    ["M9", 51.112, 144.000],
    ["M9", 51.112, 150.000],
    ["M9", 51.112, 156.000],
    ["M9", 45.712, 144.000],
    ["M9", 45.712, 150.000],
    ["M9", 45.712, 156.000],
    ["M9", 105.112, 144.000],
    ["M9", 105.112, 150.000],
    ["M9", 105.112, 156.000],
    ["M9", 99.712, 144.000],
    ["M9", 99.712, 150.000],
    ["M9", 99.712, 156.000],
    ["M9", 94.312, 144.000],
    ["M9", 94.312, 150.000],
    ["M9", 94.312, 156.000],
    ["M9", 153.712, 144.000],
    ["M9", 153.712, 150.000],
    ["M9", 153.712, 156.000],
    ["M9", 148.312, 144.000],
    ["M9", 148.312, 150.000],
    ["M9", 148.312, 156.000],
    ["M9", 142.912, 144.000],
    ["M9", 142.912, 150.000],
    ["M9", 142.912, 156.000],
    ["M9", 207.712, 144.000],
    ["M9", 207.712, 150.000],
    ["M9", 207.712, 156.000],
    ["M9", 202.312, 144.000],
    ["M9", 202.312, 150.000],
    ["M9", 202.312, 156.000],
    ["M9", 196.912, 144.000],
    ["M9", 196.912, 150.000],
    ["M9", 196.912, 156.000],
    ["M9", 256.312, 144.000],
    ["M9", 256.312, 150.000],
    ["M9", 256.312, 156.000],
    ["M9", 250.912, 144.000],
    ["M9", 250.912, 150.000],
    ["M9", 250.912, 156.000],
    ["M9", 245.512, 144.000],
    ["M9", 245.512, 150.000],
    ["M9", 245.512, 156.000],
    ["M9", 304.912, 144.000],
    ["M9", 304.912, 150.000],
    ["M9", 304.912, 156.000],
    ["M9", 299.512, 144.000],
    ["M9", 299.512, 150.000],
    ["M9", 299.512, 156.000],
    ["M9", 294.112, 144.000],
    ["M9", 294.112, 150.000],
    ["M9", 294.112, 156.000],
    ["M9", 56.512, 194.000],
    ["M9", 56.512, 200.000],
    ["M9", 56.512, 206.000],
    ["M9", 51.112, 194.000],
    ["M9", 51.112, 200.000],
    ["M9", 51.112, 206.000],
    ["M9", 45.712, 194.000],
    ["M9", 45.712, 200.000],
    ["M9", 45.712, 206.000],
    ["M9", 105.112, 194.000],
    ["M9", 105.112, 200.000],
    ["M9", 105.112, 206.000],
    ["M9", 99.712, 194.000],
    ["M9", 99.712, 200.000],
    ["M9", 99.712, 206.000],
    ["M9", 94.312, 194.000],
    ["M9", 94.312, 200.000],
    ["M9", 94.312, 206.000],
    ["M9", 153.712, 194.000],
    ["M9", 153.712, 200.000],
    ["M9", 153.712, 206.000],
    ["M9", 148.312, 194.000],
    ["M9", 148.312, 200.000],
    ["M9", 148.312, 206.000],
    ["M9", 142.912, 194.000],
    ["M9", 142.912, 200.000],
    ["M9", 142.912, 206.000],
    ["M9", 207.712, 194.000],
    ["M9", 207.712, 200.000],
    ["M9", 207.712, 206.000],
    ["M9", 202.312, 194.000],
    ["M9", 202.312, 200.000],
    ["M9", 202.312, 206.000],
    ["M9", 196.912, 194.000],
    ["M9", 196.912, 200.000],
    ["M9", 196.912, 206.000],
    ["M9", 256.312, 194.000],
    ["M9", 256.312, 200.000],
    ["M9", 256.312, 206.000],
    ["M9", 250.912, 194.000],
    ["M9", 250.912, 200.000],
    ["M9", 250.912, 206.000],
    ["M9", 245.512, 194.000],
    ["M9", 245.512, 200.000],
    ["M9", 245.512, 206.000],
    ["M9", 304.912, 194.000],
    ["M9", 304.912, 200.000],
    ["M9", 304.912, 206.000],
    ["M9", 299.512, 194.000],
    ["M9", 299.512, 200.000],
    ["M9", 299.512, 206.000],
    ["M9", 294.112, 194.000],
    ["M9", 294.112, 200.000],
    ["M9", 294.112, 206.000],
]
