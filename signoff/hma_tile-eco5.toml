include = ["signoff/hma_tile.limits.toml", "signoff/hma_tile.bumps.toml"]
design = "designs/hma_tile-eco5.json"
patience = 4

# RELEASE 1.3
# The register block's mended status crossings as a patch of its logic on
# the 1.2 tile, with the patched RTL and bench of 1.3 under build/eco5/src.
# The slices keep the views of the 1.2 base.
[vars]
tile = "build/eco5/hma_tile"
slice = "build/eco3/hma_slice"
slice_run = "build/signoff/hma_slice-eco3"
kit = "build/kit-update/platforms/asap7"

[files]
synth = "build/eco5/synth/hma_tile.v"
def = "$tile/final.def"
gds = "$tile/final.gds"

[[macro]]
name = "hma_slice"
lef = "$slice/views/hma_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/hma_slice_slow.lib", typical = "$slice/views/hma_slice_typical.lib", fast = "$slice/views/hma_slice_fast.lib" }
report = "$slice_run/report.json"

# FROZEN DESIGN
# The patch adds and removes cells of the register block only, so the
# ports, pins, outline and the top straps stay as release 1.2 drew them.
[frozen]
start = "build/eco4/hma_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 1.3 patches the register block's logic on the 1.2 tile and keeps its ports and top straps"

# DROP ANALYSIS
# Each slice is the spared one of the 1.2 base and is charged its own
# sign-off power with the updated kit (59.7 mW, run eco3-1).
[power]
macro_mw.hma_slice = 59.7


[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register field reaches above bit 24 and these bits of the ID code are 0"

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

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "hma_conv_ctrl"
text = ["default: begin"]
reason = "phase only ever takes IDLE, PREP, LOAD, MAC or DRAIN, from reset and from its own case, so the default item of the phase case is never taken. The text also matches the empty default of the loop case, which IDLE and DRAIN reach in every run."

# CLOCK AND RESET CROSSINGS
# clk_core and clk_fabric are asynchronous, and both reset pins are
# asynchronous to both clocks.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.stage1"]
modes = ["func"]
reason = "the core reset pin enters through a two-stage synchronizer on both edges"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_reset_fabric.stage1"]
modes = ["func"]
reason = "the fabric reset pin enters through a two-stage synchronizer on both edges"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.stage2"]
reason = "the synchronized core reset reaches the fabric domain only as the in-reset level, through u_regs.u_sync_in_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.push_req", "u_regs_core.done_toggle", "u_regs_core.dropped_gray", "u_regs_core.loaded", "u_regs_core.push_ack", "u_scheduler.acc_running"]
reason = "a push request and its acknowledge as levels, the run-done toggle, the dropped count in Gray code, and the loaded and busy levels, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_shape", "u_regs.hold_acc_enable"]
to = ["u_regs_core.shape", "u_regs_core.acc_enable"]
reason = "the committed register set is held stable from the push request until its acknowledge, and the core loads it only on the synchronized request"

# UPDATED KIT
# Every corner takes the updated kit's Liberty and extraction rules.
[[corner]]
name = "SS"
role = "slow"
rc = "max"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/fakeram_256x64.lib",
]

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/fakeram_256x64.lib",
]

[[corner]]
name = "FF"
role = "fast"
rc = "min"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/fakeram_256x64.lib",
]
