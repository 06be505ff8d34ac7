kind = "block"
kit = "asap7"
cells = 70000                      # twice the top's own estimate of 35,000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714                  # 1.4 GHz, a quarter of the 5.6 Gb/s pin rate
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5                    # 400 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "mesh_*"                    # the router abuts the tile
modes = ["func"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.29]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3
against = "mean"

[[timing.port]]
name = ["ahb_*", "irq"]            # the bridge is across the die
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0                  # of the 3% per rail, the slice keeps 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_spm_rx_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_spm_tx_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_spm_read_latency_cycles"
max = 12

[[goal]]
figure = "bench_acc_macs_per_column_cycle"
min = 8.0

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze, 394.956 x 421.200 um
max = 166356
