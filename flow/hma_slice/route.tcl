source flow/hma_slice/setup.tcl

# The constraints time the built tree.
set ::clock_tree_built 1
set corners {slow fast}
load_stage_at_corners clock $corners
unset_case_analysis [get_ports {scan_en test_mode}]
file mkdir $build/reports

# GLOBAL ROUTE
# The router writes the congestion report only where gcell edges are left
# over capacity. Any overflow stops the stage before detailed routing, once
# the global routes are saved for the congestion picture.
set congestion $build/reports/congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
if {[file exists $congestion] && [file size $congestion] > 0} {
  write_db [stage_file global_route odb]
  write_def [stage_file global_route def]
  error "global routing left overflow, listed in $congestion"
}

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Only cells on failing paths change here, and hold is mended only where it
# misses the margin: a wider repair resized thousands of cells and padded
# hundreds of ends, and the detailed route then did not close.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 {*}[tool_setup_repair_options]
repair_timing -hold -hold_margin 12 {*}[tool_hold_repair_options] -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global routing after repair left overflow, listed in $congestion"
}
estimate_parasitics -global_routing
report_corners global_route $corners

# ANTENNAS
# The kit's LEF states no antenna rules and the kit has no diode, so the
# check must find nothing.
set antennas [check_antennas -report_file $build/reports/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, listed in $build/reports/antenna.rpt"
}

# DETAILED ROUTE
# A further call goes on from the wires of the last one.
set drc $build/reports/route.drc
detailed_route -output_drc $drc -verbose 1
for {set call 2} {$call <= 3 && [router_violations $drc] > 0} {incr call} {
  detailed_route -output_drc $drc -verbose 1
}

# FILL
# Every gap of every row is filled, with the filler of the threshold
# voltage beside it. The half-site filler closes odd gaps, although the
# dont_use list keeps the xp sizes out of the logic.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route

# TIMING ON EXTRACTED WIRES
extract_routed_parasitics [stage_file route spef]
foreach corner $corners {
  read_spef -corner $corner [stage_file route spef]
}
report_corners route $corners
report_stage route
report_utilization route
report_clock_arrivals route
