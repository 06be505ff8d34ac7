# CLOCKS
create_clock -name clk_core -period 714 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# TEST CONTROLS
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: every clock gate follows its enable and the mesh outputs are free.
set_case_analysis 0 [get_ports test_mode]

# MESH LINK
# The router abuts the tile: a small driver and a short load on the mesh link.
set mesh_driver BUFx2_ASAP7_75t_R
set mesh_load 3

source [file join [file dirname [info script]] hma_tile.sdc]
