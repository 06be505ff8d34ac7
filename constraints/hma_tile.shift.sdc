# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# TEST CONTROLS
# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates are held open and both mesh outputs held low.
set_case_analysis 1 [get_ports test_mode]

# MESH LINK
# The mesh link's own driver and load are functional figures; in shift the
# link takes those of every other port.
set mesh_driver BUFx4_ASAP7_75t_R
set mesh_load 10

source [file join [file dirname [info script]] hma_tile.sdc]
