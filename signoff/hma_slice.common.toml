design = "designs/hma_slice.json"
patience = 3

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# DROP ANALYSIS
# Each SRAM is charged its every-cycle power on top of the workload's.
[power]
macro_mw.fakeram_256x64 = 3.9

[[mode]]
name = "func"
sdc = ["constraints/hma_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hma_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# PORT BUDGETS (Faille-HMA slice port budgets)
# The first entry that matches a port binds, so the named inputs with a
# minimum delay come before the rest.
[[timing.port]]
name = ["xbar_wr_*", "xbar_rd_valid", "xbar_rd_bank", "xbar_rd_row", "acc_start", "acc_shape", "rst_core_n"]
input_ns = [0.04, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "hma_conv_ctrl"
text = ["default: begin"]
reason = "phase only ever takes IDLE, PREP, LOAD, MAC or DRAIN, from reset and from its own case, so the default item of the phase case is never taken. The text also matches the empty default of the loop case, which IDLE and DRAIN reach in every run."
