# Release 1.2, as signed off up to commit 62093bd: main no longer builds the files it names.
include = ["signoff/l2_slice.limits.toml", "signoff/l2_slice.common.toml", "signoff/l2_slice.sources.toml"]
name = "l2_slice-eco"
design = "build/l2_slice_eco/design.json"
patience = 3

# Release 1.2: the synthesized netlist is release 1.1's with the functional patch, the reference for equivalence, and
# the layout is release 1.1's final database with the same patch applied.
[files]
synth = "build/l2_slice_eco/synth_patched/l2_slice.v"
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

# DATA_UE_LOC FAULTS
# Each damages the patched copy of the RTL, and the bench must fail on it.
[[fault]]
name = "ue_loc_valid_not_held"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "s/event_seen \&\& (!location_valid || write_seen)/event_seen/" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_write_decoded_at_0e"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "/assign location_write/s/0f/0e/" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_write_drops_event"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "s/(!location_valid || write_seen)/!location_valid/" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_sources_swapped"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "s/event_victim ? 2/!event_victim ? 2/" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_victim_upper_half_first"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "s/event_victim ? !(|event_words\[3:0\])/event_victim ? (|event_words[7:4])/" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_highest_word_first"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "s/for (int k = 3; k >= 0; k--)/for (int k = 0; k <= 3; k++)/" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_way_bits_crossed"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "/data_ue_way/s/(w_way)/({w_way[0], w_way[1]})/" l2_slice.sv && ! cmp -s l2_slice.sv l2_slice.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_set_bits_crossed"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "/data_ue_set/s/(w_set)/({w_set[7:2], w_set[0], w_set[1]})/" l2_slice.sv && ! cmp -s l2_slice.sv l2_slice.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_valid_kept_at_reset"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "/FIRST UNCORRECTABLE DATA ERROR/,/location <= 15/s/location_valid <= 1.b0;/location_valid <= location_valid;/" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_cleared_by_ring_reset"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "/FIRST UNCORRECTABLE DATA ERROR/,/location <= 15/s/if (!rst_n) begin/if (!rst_n || !ring_running) begin/" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"
