include = ["signoff/l2_slice_compact.limits.toml", "signoff/l2_slice.common.toml", "signoff/l2_slice_compact.sources.toml"]
design = "build/sources/design.json"
patience = 3

# Release 2.1: the patched sources, synthesized and laid out anew in the smaller outline, with spare cells and the Vt
# recovery stage.
[files]
synth = "build/l2_slice_compact/synth/l2_slice.v"
def = "build/l2_slice_compact/vt/final/l2_slice.def"
gds = "build/l2_slice_compact/vt/final/l2_slice.gds"
