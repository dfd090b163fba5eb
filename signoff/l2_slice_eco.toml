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
