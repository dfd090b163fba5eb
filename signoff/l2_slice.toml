include = ["signoff/l2_slice.limits.toml", "signoff/l2_slice.common.toml", "signoff/l2_slice.sources.toml"]
design = "build/sources/design.json"
patience = 3

# Release 1.4: the patched sources, synthesized and laid out anew in the level's outline, with the Vt recovery stage.
[files]
synth = "build/l2_slice/synth/l2_slice.v"
def = "build/l2_slice/vt/final/l2_slice.def"
gds = "build/l2_slice/vt/final/l2_slice.gds"
