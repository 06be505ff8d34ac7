source flow/hma_tile/setup.tcl
source flow/hma_tile/clock_tree.tcl
source flow/lib/eco.tcl

# SLICE BALANCE
# The route stage sets the slices against estimates of the hub's tree. On
# the extracted wires each slice that comes early is set again against the
# hub's mean arrival, with delay buffers at its clock pin.
proc balance_slices {} {
  global block_libs eco_hub
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  without_derates
  set eco_hub [core_register_sample]
  delay_slices BUFx4f_ASAP7_75t_L 16.0 extracted_lateness
  expr {[llength [$block getInsts]] - $before}
}

proc extracted_lateness {index} {
  global block_libs eco_hub
  slice_lateness [lindex $block_libs 0] $index [mean_arrival $eco_hub]
}

# Hold is repaired to a margin of 10 ps where it misses after extraction, at
# each corner that sign-off times; the earlier stages repair at SS and FF.
# A round starts from the routed layout, or from the last round, and the
# flow extracts each round's layout before the next.
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "final"}]
set corners {slow typical fast}
set sdc $repair_sdc
run_eco $from $corners 10 0 scan_en balance_slices
save_stage $to
