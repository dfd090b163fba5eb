include = ["signoff/l2_slice.limits.toml", "signoff/l2_slice.common.toml", "signoff/l2_slice.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/l2_slice/synth/l2_slice.v"
def = "build/l2_slice/final/l2_slice.def"
gds = "build/l2_slice/final/l2_slice.gds"
