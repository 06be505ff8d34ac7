include = ["signoff/hma_slice.limits.toml", "signoff/hma_slice.common.toml"]

[files]
synth = "build/hma_slice/synth/hma_slice.v"
def = "build/hma_slice/final.def"
gds = "build/hma_slice/final.gds"
