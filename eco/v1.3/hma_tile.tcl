source flow/hma_tile/setup.tcl
source eco/v1.2/views.tcl
source eco/kit_eco.tcl
source eco/v1.1/patch.tcl
source eco/v1.2/spares.tcl

# The patch round of 1.3 on the 1.2 tile, then repair rounds of the
# kit-update ECO on the extraction of the round before. The clock structure
# (clock_*) is held, and repair runs only where timing misses.
set corners {slow typical fast}
set sdc $repair_sdc
set from $::env(ECO_FROM)

if {$from ne "base"} {
  run_kit_eco $from $corners 10 0 0 scan_en "" {clock_*}
} else {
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

  # PATCH
  set cells [read_patch $::env(ECO_PATCH)]
  set registers [apply_patch $cells [centre_of $block {u_regs.*}] eco5]
  set banned [read_banned_cells $::env(BANNED_CELLS)]
  lassign [replace_banned_cells $banned] swapped rebuilt
  puts "eco5: $swapped banned patch cells swapped, $rebuilt rebuilt"
  legalize_new_cells $block $start 0

  # CLOCKS AND SCAN OF THE NEW REGISTERS
  # Each new register takes the fabric clock from the free-running leaf
  # nearest to it and joins the fabric chain behind the chain flop nearest
  # to it, so that no leaf or link takes all of them.
  set leaves [free_running_leaves $block]
  foreach register $registers {
    lassign [inst_centre $register] x y
    set leaf [nearest_leaf $leaves clk_fabric $x $y]
    [$register findITerm CLK] connect $leaf
    set follows [stitch_spare $register {scan_in[8]} clk_fabric]
    puts "eco5: [$register getName] on [$leaf getName], behind [$follows getName]"
  }
  puts "eco5: the fabric chain now holds [llength [chain_flops {scan_in[8]}]] flops"
  set before [layout_snapshot $block]

  # REPAIR
  # The new nets have no parasitics until they are routed and extracted,
  # and the repair rounds after this one time them.
  set clock_cells [clock_network_cells $block {clock_*}]
  set_dont_touch $clock_cells
  repair_design
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco5: after the patch setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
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
  reroute_changes $block $start patch
}
save_stage $::env(ECO_TO)
