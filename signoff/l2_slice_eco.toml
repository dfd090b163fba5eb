include = ["signoff/l2_slice.limits.toml", "signoff/l2_slice.common.toml"]
name = "l2_slice-eco"
design = "build/l2_slice_eco/design.json"
patience = 3

# Release 1.2: the patched RTL's synthesis is the reference for equivalence, and the layout is release 1.1's final
# database with the functional ECO applied.
[files]
synth = "build/l2_slice_eco/synth/l2_slice.v"
def = "build/l2_slice_eco/final/l2_slice.def"
gds = "build/l2_slice_eco/final/l2_slice.gds"

# FROZEN
# Release 1.1's final database is the start. Every cell of it keeps its place, and the clock tree keeps its cells
# and places. Its sinks gain the 27 new registers, which join the leaf nets of u_cg_free's branch.
[frozen]
start = "build/l2_slice/final/l2_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring_node.event_*", "u_ring_node.write_seen*", "u_ring_node.location*"]
reason = "the new registers of DATA_UE_LOC are clock sinks that release 1.1 does not have"

# ECO SIZE
# Bounds derived in the specification, section Release 1.2 ECO.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900
