# Release 1.3, as signed off up to commit 62093bd: main no longer builds the files it names.
include = ["signoff/l2_slice.limits.toml", "signoff/l2_slice.common.toml", "signoff/l2_slice.sources.toml"]
name = "l2_slice-vt"
design = "build/l2_slice_eco/design.json"
patience = 3

# Release 1.3: release 1.2's function and synthesized netlist, on the leakage ECO's layout.
[files]
synth = "build/l2_slice_eco/synth_patched/l2_slice.v"
def = "build/l2_slice_vt/final/l2_slice.def"
gds = "build/l2_slice_vt/final/l2_slice.gds"

# FROZEN
# Release 1.2's final database is the start. Only the implants of data cells change: every cell keeps its place and
# function, the clock tree its cells and sinks, and every routing and via layer its wires, vias and fill.
[frozen]
start = "build/l2_slice_eco/final/l2_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7",
    "V8", "V9"]
reason = "the leakage ECO swaps implants only"

# ECO SIZE
# Bounds derived in the specification, section Release 1.3 leakage ECO.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"
max = 32604
