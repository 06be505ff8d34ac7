source flow/hma_slice/setup.tcl

load_stage floorplan

# The flow times scan_en and test_mode as data: scan_en then gets a buffer
# tree, and the shift paths get the same hold repair as the functional ones.
# The sign-off modes hold both by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# SCAN CHAINS
# A placement for wire length alone gives the flops their places; the chains
# are then stitched by location.
set density 0.75
global_placement -density $density
set scan_in_ports [lmap chain {0 1 2 3 4 5 6 7} {string cat "scan_in\[" $chain "\]"}]
set scan_out_ports [lmap chain {0 1 2 3 4 5 6 7} {string cat "scan_out\[" $chain "\]"}]
set flops [scan_flops clk_core]
if {[llength [scan_flops ""]]} {
  error "scan flops with a clock from no port: [llength [scan_flops ""]]"
}
stitch_scan_chains $flops $scan_in_ports $scan_out_ports {*stage1*} BUFx2_ASAP7_75t_L

# TIMING-DRIVEN PLACEMENT
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -skip_initial_place -density $density

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
report_utilization place
save_stage place
