# CLOCKS
create_clock -name clk_core -period 714 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROLS
# Functional mode: scan shift is off and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test bypasses are off.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] hma_slice.sdc]
