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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "registers are word-aligned words, a transfer is told by htrans[1] alone, and burst and protection carry nothing for this slave"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field reaches above bit 24, and bits outside the fields are not stored"

[[allow]]
what = "unread_input"
names = ["mesh_rx_flit[256]", "mesh_rx_flit[257]", "mesh_rx_flit[258]", "mesh_rx_flit[259]", "mesh_rx_flit[260]", "mesh_rx_flit[261]", "mesh_rx_flit[262]", "mesh_rx_flit[263]", "mesh_rx_flit[264]", "mesh_rx_flit[265]", "mesh_rx_flit[266]", "mesh_rx_flit[267]", "mesh_rx_flit[268]", "mesh_rx_flit[285]"]
reason = "the header's reserved bits and the class bit of a received flit are ignored on receive"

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
