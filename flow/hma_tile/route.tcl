source flow/hma_tile/setup.tcl
source flow/hma_tile/clock_tree.tcl

# The constraints time the built tree.
set ::clock_tree_built 1
set corners {slow fast}
load_stage_at_corners clock $corners
unset_case_analysis [get_ports scan_en]
file mkdir $build/reports

# GLOBAL ROUTE
# Signals route on M2 to M7, and M8 and M9 carry only the supply. The router
# writes the congestion report only where gcell edges are left over
# capacity. Any overflow stops the stage before detailed routing, once the
# global routes are saved for the congestion picture.
set congestion $build/reports/congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
if {[file exists $congestion] && [file size $congestion] > 0} {
  write_db [stage_file global_route odb]
  write_def [stage_file global_route def]
  error "global routing left overflow, listed in $congestion"
}

# TIMING ON GLOBAL ROUTES
# The repair at global route otherwise also buffers the nets that switching
# neighbours might disturb, tens of thousands over the slices, which no
# limit asks for and which crowded the hub past what the router can fill.
tool_repair_limits_only
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
global_route -start_incremental

# SLICE BALANCE
# Extracted, the hub's trees came out about 65 ps later at SS than the
# placement estimate of the clock stage and about 55 ps earlier than the
# estimate on global routes (leaf wires in the crowded hub), while the slices'
# legs are mostly cells and wide wire and agree in all three. The slices are
# set against the mean of the two estimates, with further delay buffers.
without_derates
set hub_registers [core_register_sample]
set slow_lib [lindex $block_libs 0]
proc bracketed_lateness {index} {
  global slow_lib hub_registers
  estimate_parasitics -placement
  set placed [slice_lateness $slow_lib $index [mean_arrival $hub_registers]]
  estimate_parasitics -global_routing
  set routed [slice_lateness $slow_lib $index [mean_arrival $hub_registers]]
  expr {($placed + $routed) / 2}
}
delay_slices BUFx4f_ASAP7_75t_L 16.0 bracketed_lateness
read_sdc $repair_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing

repair_design
repair_timing -setup -setup_margin 5 {*}[tool_setup_repair_options]
repair_timing -hold -hold_margin 10 {*}[tool_hold_repair_options] -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global routing after repair left overflow, listed in $congestion"
}
estimate_parasitics -global_routing
report_corners global_route $corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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
puts "route: [router_violations $drc] router violations, listed in $drc"

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
puts "route: [tool_wiring_faults] wiring faults"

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
report_tile_clock route $corners
