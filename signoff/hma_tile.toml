include = ["signoff/hma_tile.limits.toml", "signoff/hma_tile.bumps.toml", "signoff/hma_tile.common.toml"]

[files]
synth = "build/hma_tile/synth/hma_tile.v"
def = "build/hma_tile/final.def"
gds = "build/hma_tile/final.gds"

[[macro]]
name = "hma_slice"
lef = "build/hma_slice/views/hma_slice.lef"
gds = "build/hma_slice/final.gds"
lib = { slow = "build/hma_slice/views/hma_slice_slow.lib", typical = "build/hma_slice/views/hma_slice_typical.lib", fast = "build/hma_slice/views/hma_slice_fast.lib" }

# DROP ANALYSIS
# The SRAMs stand inside the slices, so each slice is charged its own
# sign-off power, which holds its eight SRAMs at their every-cycle power
# (59.3 mW, run slice-final-2).
[power]
macro_mw.hma_slice = 59.3
