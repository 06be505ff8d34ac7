# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROLS
# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates are held open and the test bypasses are on.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hma_slice.sdc]
