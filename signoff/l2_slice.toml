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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
