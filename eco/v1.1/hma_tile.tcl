source flow/hma_tile/setup.tcl
source eco/views.tcl
source eco/kit_eco.tcl
source eco/v1.1/patch.tcl

# The patch round on the kit-updated tile. It repairs as the kit-update
# ECO did, on the tile's repair constraints, with the designed clock
# structure (clock_*) held, but only where timing misses, so that the rest
# of the tile keeps its cells.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set corners {slow typical fast}
set sdc $repair_sdc

# PATCH
set ::clock_tree_built 1
load_stage_at_corners $from $corners
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner [stage_file $from spef]
}
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
report_corners eco_before $corners
remove_fillers
set start [layout_snapshot $block]
global_route -start_incremental

set cells [read_patch $::env(ECO_PATCH)]
set location [centre_of $block {u_regs.*}]
set registers [apply_patch $cells $location]
set length [stitch_patch_registers $registers {scan_in[8]}]
puts "eco2: the fabric clock's chain now holds $length flops"
set banned [read_banned_cells $::env(BANNED_CELLS)]
lassign [replace_banned_cells $banned] swapped rebuilt
puts "eco2: $swapped banned patch cells swapped, $rebuilt rebuilt"
legalize_new_cells $block $start 0
set before [layout_snapshot $block]

# REPAIR
# The new nets have no parasitics until they are routed and extracted, and
# the repair rounds after this one time them.
set clock_cells [clock_network_cells $block {clock_*}]
set_dont_touch $clock_cells
repair_design
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco2: after the patch setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$setup < 0} {
  repair_timing -setup -setup_margin 10 {*}[tool_setup_repair_options]
}
if {$hold < 0} {
  repair_timing -hold -hold_margin 10 {*}[tool_hold_repair_options] -max_buffer_percent 5
}
unset_dont_touch $clock_cells
set left [llength [banned_instances $block $banned]]
if {$left > 0} {
  error "repair put in $left banned instances"
}
legalize_new_cells $block $before

# REROUTE
set touched [touched_nets $block $start]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lassign [change_counts $block $start] added removed resized moved
puts "eco2: $added cells added, $removed removed, $resized resized, $moved moved, [llength $touched] nets to route again"
global_route -end_incremental
set drc $build/reports/eco_$from.drc
detailed_route -output_drc $drc -verbose 1
for {set call 2} {$call <= 3 && [router_violations $drc] > 0} {incr call} {
  detailed_route -output_drc $drc -verbose 1
}
set violations [router_violations $drc]
puts "eco2: $violations router violations, listed in $drc"
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
set faults [tool_wiring_faults]
puts "eco2: $faults wiring faults"
set placement $build/reports/eco_$from.placement
if {[catch {check_placement -verbose -report_file_name $placement} message] || $violations > 0 || $faults > 0} {
  save_stage ${from}_failed
  error "the patch round leaves $violations router violations and $faults wiring faults, placement: $message"
}
save_stage $to
