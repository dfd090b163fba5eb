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

# DATA_UE_LOC FAULTS
# Each damages the patched copy of the RTL, and the bench must fail on it.
[[fault]]
name = "ue_loc_valid_not_held"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "s/data_ue_pulse && (!location_valid || location_write)/data_ue_pulse/" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_write_decoded_at_0e"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "/assign location_write/s/0f/0e/" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_write_drops_event"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "s/(!location_valid || location_write)/!location_valid/" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_sources_swapped"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "s/data_ue_victim ? /!data_ue_victim ? /" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_victim_upper_half_first"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "s/c_victim_capture ? !(|word_double\[3:0\])/c_victim_capture ? (|word_double[7:4])/" data_banks.sv && ! cmp -s data_banks.sv data_banks.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_highest_word_first"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "s/for (int k = 3; k >= 0; k--)/for (int k = 0; k <= 3; k++)/" data_banks.sv && ! cmp -s data_banks.sv data_banks.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_way_bits_crossed"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "/data_ue_way/s/(c_way)/({c_way[0], c_way[1]})/" l2_slice.sv && ! cmp -s l2_slice.sv l2_slice.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_set_bits_crossed"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "/data_ue_set/s/(c_set)/({c_set[7:2], c_set[0], c_set[1]})/" l2_slice.sv && ! cmp -s l2_slice.sv l2_slice.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_valid_kept_at_reset"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "/FIRST UNCORRECTABLE DATA ERROR/,/location <= 15/s/location_valid <= 1.b0;/location_valid <= location_valid;/" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"

[[fault]]
name = "ue_loc_cleared_by_ring_reset"
build = 'cd build/l2_slice_eco/src/rtl && sed -i.orig "/FIRST UNCORRECTABLE DATA ERROR/,/location <= 15/s/if (!rst_n) begin/if (!rst_n || !ring_running) begin/" ring_node.sv && ! cmp -s ring_node.sv ring_node.sv.orig'
fails = "bench"
