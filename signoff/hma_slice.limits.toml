kind = "block"
kit = "asap7"
cells = 84000                      # twice the slice's estimate of 42,000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[limits]
ir_drop_pct = 1.0                  # of the 3% per rail, the top keeps 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze, 175.932 x 128.250 um at 63% utilization
max = 22564
