# Timing ECO on the routed database. The stage times the route stage's
# parasitics and leaves the layout as it is when setup is met and hold is
# above the floor given.
# Otherwise it repairs the ends that miss, moves only the new and resized
# cells, and routes again only the nets whose pins changed or moved.
proc placement_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# A level may give a command that adjusts the clock on the extracted wires
# first; it returns the number of cells that it added.
proc run_eco {from corners margin floor test_ports {adjust {}}} {
  global build sdc
  set ::clock_tree_built 1
  load_stage_at_corners $from $corners
  unset_case_analysis [get_ports $test_ports]
  set block [ord::get_db_block]

  # Extraction drops the router's patches, so the routed wires are timed
  # from the parasitics written beside the database.
  foreach corner $corners {
    read_spef -corner $corner [stage_file $from spef]
  }

  # The port budgets count from the registers' mean clock arrival, so the
  # constraints are read again once the wires are annotated.
  read_sdc $sdc
  unset_case_analysis [get_ports $test_ports]
  report_corners eco_before $corners
  report_stage eco_before
  unset_case_analysis [get_ports $test_ports]
  set before [placement_snapshot $block]
  set added 0
  if {$adjust ne ""} {
    set added [uplevel #0 $adjust]
    read_sdc $sdc
    unset_case_analysis [get_ports $test_ports]
  }

  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco: extracted setup %.1f ps, hold %.1f ps, %d cells added to the clock" [expr {$setup * 1e12}] [expr {$hold * 1e12}] $added]
  set floor [expr {$floor * 1e-12}]
  if {$setup >= 0 && $hold >= $floor && $added == 0} {
    puts "eco: nothing to repair"
    return
  }

  # REPAIR
  remove_fillers
  global_route -start_incremental
  if {$hold < $floor} {
    repair_timing -hold -hold_margin $margin {*}[tool_hold_repair_options] -max_buffer_percent 5
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $margin {*}[tool_setup_repair_options]
  }

  # Cells that the repair left alone are locked while the new ones are
  # legalized, so that no other net loses its wires. Clock cells added by
  # the level's own adjustment stand in crowded channels, and their
  # neighbours are left free to make room.
  set held {}
  foreach inst [expr {$added ? {} : [$block getInsts]}] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # REROUTE
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  set drc $build/reports/eco_$from.drc
  detailed_route -output_drc $drc -verbose 1
  for {set call 2} {$call <= 3 && [router_violations $drc] > 0} {incr call} {
    detailed_route -output_drc $drc -verbose 1
  }
  puts "eco: [router_violations $drc] router violations, listed in $drc"
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
}
