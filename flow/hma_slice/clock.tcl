source flow/hma_slice/setup.tcl

# Setup is repaired at SS and hold at both corners.
set corners {slow fast}
load_stage_at_corners place $corners
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# CLOCK TREE
# One tree from clk_core at the middle of the west edge, over every
# register, the clock gates and the gated branches behind them, which the
# builder balances against the free ones. The skew limit keeps the tree
# balanced, with no skew on purpose.
clock_tree_synthesis {*}[tool_tree_options 40 70]
report_cts

# SCAN CHAINS
set scan_in_ports [lmap chain {0 1 2 3 4 5 6 7} {string cat "scan_in\[" $chain "\]"}]
set scan_out_ports [lmap chain {0 1 2 3 4 5 6 7} {string cat "scan_out\[" $chain "\]"}]
reorder_scan_chains_by_clock $scan_in_ports $scan_out_ports

# SRAM CLOCKS
# The SRAM needs 50 ps of hold on every pin, and its inputs come straight
# from registers. Each SRAM's clock gate therefore takes its clock from the
# net above its leaf buffer, so the SRAM samples about one buffer delay
# before the registers that drive it. The read path gains the same time.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set net [[$inst findITerm clk] getNet]
  set gate [$net getFirstDriverInst]
  while {![string match ICG* [[$gate getMaster] getName]]} {
    set gate [[[$gate findITerm A] getNet] getFirstDriverInst]
  }
  set gate_clock [$gate findITerm CLK]
  set leaf_buffer [[$gate_clock getNet] getFirstDriverInst]
  set branch [[$leaf_buffer findITerm A] getNet]
  puts "clock: [$gate getName] moves from [[$gate_clock getNet] getName] to [$branch getName]"
  $gate_clock disconnect
  $gate_clock connect $branch
}

# PORT BUDGETS
# The budgets follow the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# REPAIR
# 12 ps of hold margin: hold inside the slice reads a few ps worse in flat
# timing across the tile than in the slice alone.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12 -max_buffer_percent 40
detailed_placement
check_placement

estimate_parasitics -placement
report_corners clock $corners
report_stage clock
report_utilization clock
save_stage clock
report_clock_arrivals clock
