include = ["signoff/hma_tile.limits.toml", "signoff/hma_tile.bumps.toml"]
design = "designs/hma_tile.json"
patience = 4

[files]
synth = "build/hma_tile/synth/hma_tile.v"
def = "build/hma_tile/final.def"
gds = "build/hma_tile/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "hma_slice"
lef = "build/hma_slice/views/hma_slice.lef"
gds = "build/hma_slice/final.gds"
lib = { slow = "build/hma_slice/views/hma_slice_slow.lib", typical = "build/hma_slice/views/hma_slice_typical.lib", fast = "build/hma_slice/views/hma_slice_fast.lib" }

# DROP ANALYSIS
# Each SRAM is charged its every-cycle power on top of the workload's.
[power]
macro_mw.fakeram_256x64 = 3.9

[[mode]]
name = "func"
sdc = ["constraints/hma_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hma_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# PORT BUDGETS IN SHIFT MODE
# The locked budgets name the functional mode; shift keeps the same delays.
[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.29]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
