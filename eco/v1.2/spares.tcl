# SPARE GROUP
# Kind and master of each cell of a group. Every gate input and each flop's
# D pin is tied low by the group's tie cell, and every output is left open.
set spare_group {
  nand2_0 NAND2xp5_ASAP7_75t_L
  nor2_0 NOR2xp33_ASAP7_75t_L
  inv_0 INVx1_ASAP7_75t_L
  inv_1 INVx2_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  ao21 AO21x1_ASAP7_75t_L
  oa21 OA21x2_ASAP7_75t_L
  xor2 XOR2xp5_ASAP7_75t_L
  flop_0 SDFHx1_ASAP7_75t_L
  flop_1 SDFHx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}

# ROOM
# The core is cut into square bins. Each bin gets its free row area (rows
# less the cells on them, fill taken out before), the count of logic cells
# and its centre, all in database units.
proc room_bins {block size} {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {int($size * $dbu)}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set free [dict create]
  set logic [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set line [expr {([$box yMin] - $y0) / $step}]
    for {set column [expr {([$box xMin] - $x0) / $step}]} {$x0 + $column * $step < [$box xMax]} {incr column} {
      set left [expr {max([$box xMin], $x0 + $column * $step)}]
      set right [expr {min([$box xMax], $x0 + ($column + 1) * $step)}]
      if {$right <= $left} continue
      dict incr free [list $column $line] [expr {($right - $left) * [$box dy]}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    set line [expr {([$box yMin] - $y0) / $step}]
    set column [expr {([$box xMin] - $x0) / $step}]
    set key [list $column $line]
    if {![dict exists $free $key]} continue
    dict incr free $key [expr {-[$box dx] * [$box dy]}]
    if {[$master getType] eq "CORE"} {
      dict incr logic $key
    }
  }
  set bins {}
  dict for {key area} $free {
    lassign $key column line
    set count [expr {[dict exists $logic $key] ? [dict get $logic $key] : 0}]
    lappend bins [list $column $line $area $count [expr {$x0 + $column * $step + $step / 2}] [expr {$y0 + $line * $step + $step / 2}]]
  }
  return $bins
}

# Free area that one group needs in a bin, in database units: twice its
# cells' area, so that the legalizer finds sites inside the bin.
proc group_room {block} {
  global spare_group
  set db [ord::get_db]
  set area 0
  foreach {kind master_name} $spare_group {
    set master [$db findMaster $master_name]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {2 * $area}]
}

# ANCHORS
# Near a unit: the bins with room for a group, nearest the centre of the
# unit's cells first, one group a bin. Spread: every bin with room and
# logic cells, in rows from the south, taken evenly down the list. Bins
# taken are noted in the dict named by used.
proc unit_anchors {block bins pattern count used_name} {
  upvar $used_name used
  lassign [centre_of $block $pattern] x y
  set need [group_room $block]
  set ranked {}
  foreach bin $bins {
    lassign $bin column line area logic cx cy
    if {$area < $need || [dict exists $used [list $column $line]]} continue
    lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] $column $line $cx $cy]
  }
  set ranked [lsort -integer -index 0 $ranked]
  if {[llength $ranked] < $count} {
    error "only [llength $ranked] bins with room for a group near $pattern"
  }
  set anchors {}
  foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    lassign $entry distance column line cx cy
    dict set used [list $column $line] 1
    lappend anchors [list $cx $cy]
  }
  return $anchors
}

# A spread group's flops must reach a leaf of their clock over a short
# wire, so its bin lies within reach (in microns) of a leaf driver of that
# clock. The channels between the slices hold logic cells but no leaf.
proc spread_anchors {block bins count used_name clock_port reach} {
  upvar $used_name used
  set need [group_room $block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set drivers {}
  foreach leaf [free_running_leaves $block] {
    lassign $leaf net port x y
    if {$port eq $clock_port} {
      lappend drivers [list $x $y]
    }
  }
  set candidates {}
  foreach bin [lsort -integer -index 0 [lsort -integer -index 1 $bins]] {
    lassign $bin column line area logic cx cy
    if {$area < $need || $logic == 0 || [dict exists $used [list $column $line]]} continue
    set near 0
    foreach driver $drivers {
      lassign $driver x y
      if {abs($x - $cx) + abs($y - $cy) <= $limit} {
        set near 1
        break
      }
    }
    if {!$near} continue
    lappend candidates [list $column $line $cx $cy]
  }
  set candidates [lsort -integer -index 1 [lsort -integer -index 0 $candidates]]
  if {[llength $candidates] < $count} {
    error "only [llength $candidates] bins with room for a group"
  }
  set anchors {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $candidates [expr {$index * [llength $candidates] / $count}]] column line cx cy
    dict set used [list $column $line] 1
    lappend anchors [list $cx $cy]
  }
  return $anchors
}

# FREE-RUNNING LEAVES
# The clock port that drives a net through buffers and inverters alone, or
# empty. A clock gate, any other cell and the kit update's skew buffers
# (kit_eco_skew*) end the trace.
proc free_running_port {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match kit_eco_skew* [$inst getName]]} break
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Nets that reach flop clock pins from a buffer or inverter of the
# free-running tree, each with the port and the driver's centre.
proc free_running_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set port [free_running_port $net]
    if {$port eq ""} continue
    lappend leaves [list $net $port {*}[inst_centre [$driver getInst]]]
  }
  return $leaves
}

proc nearest_leaf {leaves port x y} {
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_port lx ly
    if {$leaf_port ne $port} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free-running leaf of $port"
  }
  return $best
}

# SCAN
# The chain flops of a clock, each with the scan input pin behind it. A
# chain is walked from a scan input port or from a net that starts one.
# Only links into a flop on the free-running tree are taken: a flop behind
# a clock gate is clocked later than the spare, and its hold would miss.
proc chain_links {starts clock_port} {
  set block [ord::get_db_block]
  set links {}
  foreach start $starts {
    set bterm [$block findBTerm $start]
    set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [$block findNet $start]}]
    if {$net eq "NULL"} {
      error "no chain starts at $start"
    }
    while {[set scan_input [next_scan_input $net]] ne ""} {
      set flop [$scan_input getInst]
      set net [iterm_net $flop QN]
      if {[free_running_port [iterm_net $flop CLK]] ne $clock_port && [clock_source [$flop findITerm CLK]] ne $clock_port} continue
      set next [next_scan_input $net]
      if {$next eq ""} continue
      if {[free_running_port [iterm_net [$next getInst] CLK]] ne $clock_port} continue
      lappend links [list $flop $next]
    }
  }
  return $links
}

# A spare flop, or a new register, goes into the chain behind the chain
# flop of its clock nearest to it, on that flop's scan enable net. A
# register's own output net carries the chain on. A link into a dont_touch
# spare is left, since its scan input cannot be moved. Returns the flop it
# follows.
proc stitch_spare {spare in_ports clock_port} {
  lassign [inst_centre $spare] x y
  set best ""
  foreach link [chain_links $in_ports $clock_port] {
    lassign $link flop next
    if {[[$next getInst] isDoNotTouch]} continue
    lassign [inst_centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $link
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no chain of $clock_port to stitch [$spare getName] into"
  }
  lassign $best flop next
  set previous [$next getNet]
  $next disconnect
  [$spare findITerm SI] connect $previous
  [$spare findITerm SE] connect [iterm_net $flop SE]
  set output [iterm_net $spare QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create [ord::get_db_block] [$spare getName]_scan]
    [$spare findITerm QN] connect $output
  }
  $next connect $output
  return $flop
}

# GROUPS
# Adds one group at an anchor, named spare_REGION_NN_KIND, with its flops
# on the given clock. The cells are set in a row from the anchor and moved
# to free sites later. Returns the group's flops.
proc add_spare_group {block region index anchor leaves clock_port} {
  global spare_group
  set db [ord::get_db]
  set prefix [format "spare_%s_%02d" $region $index]
  lassign $anchor x y
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set flops {}
  foreach {kind master_name} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no LEF macro $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $tie_net
    } elseif {[string match flop_* $kind]} {
      [$inst findITerm D] connect $tie_net
      lappend flops $inst
    } else {
      foreach iterm [signal_iterms $inst] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
  }
  foreach flop $flops {
    lassign [inst_centre $flop] fx fy
    [$flop findITerm CLK] connect [nearest_leaf $leaves $clock_port $fx $fy]
  }
  return $flops
}

# Adds the groups of each region, legalizes them into free sites with
# every other cell locked, and stitches their flops into the chains.
# regions: a list of {region anchors clock_port}.
proc add_spares {block regions in_ports} {
  set leaves [free_running_leaves $block]
  puts "spares: [llength $leaves] free-running clock leaves"
  set start [layout_snapshot $block]
  set flops {}
  foreach region $regions {
    lassign $region name anchors clock_port
    set index 0
    foreach anchor $anchors {
      foreach flop [add_spare_group $block $name $index $anchor $leaves $clock_port] {
        lappend flops [list $flop $clock_port]
      }
      incr index
    }
  }
  legalize_new_cells $block $start 0

  # The clock pins are joined again after legalization, to the leaf nearest
  # each flop's final site.
  foreach entry $flops {
    lassign $entry flop clock_port
    lassign [inst_centre $flop] fx fy
    set clock [$flop findITerm CLK]
    $clock disconnect
    set leaf [nearest_leaf $leaves $clock_port $fx $fy]
    $clock connect $leaf
    lassign [inst_centre [[net_driver $leaf] getInst]] lx ly
    set distance [expr {double(abs($lx - $fx) + abs($ly - $fy)) / [$block getDbUnitsPerMicron]}]
    if {$distance > 80} {
      error "[$flop getName] lies [format %.0f $distance] um from its nearest leaf driver"
    }
  }
  foreach entry $flops {
    lassign $entry flop clock_port
    set follows [stitch_spare $flop $in_ports $clock_port]
    puts "spares: [$flop getName] on [[[$flop findITerm CLK] getNet] getName], behind [$follows getName]"
  }
  return $start
}

# ROUND
# Spares go into a routed stage: fill is taken out, the groups are added
# and legalized with every other cell locked, the new and changed nets are
# routed, and fill goes back. No cell of the stage may be removed, resized or moved. The regions
# and the chains' starts come from region_proc and chain_proc, called on
# the loaded block.
proc run_spares_round {from corners region_proc chain_proc} {
  global build sdc
  set ::clock_tree_built 1
  load_stage_at_corners $from $corners
  set block [ord::get_db_block]
  foreach corner $corners {
    read_spef -corner $corner [stage_file $from spef]
  }
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  report_corners spares_before $corners
  remove_fillers
  global_route -start_incremental
  set start [add_spares $block [$region_proc $block] [$chain_proc $block]]
  set spares [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]
  set_dont_touch [lmap name $spares {get_cells [pattern_name $name]}]

  # The clock leaves and scan nets that changed are timed on estimates
  # until they are routed and extracted, so nothing is repaired here.
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "spares: on estimates setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  lassign [change_counts $block $start] added removed resized moved
  if {$removed + $resized + $moved > 0} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $start $name] && [lindex [dict get $start $name] 1] ne [$inst getLocation]} {
        puts "spares: [$inst getName] moved from [lindex [dict get $start $name] 1] to [$inst getLocation]"
      }
    }
    error "spares: $removed cells removed, $resized resized, $moved moved"
  }

  reroute_changes $block $start spares
}

# The nets of cells new, moved, resized or connected anew since the start
# snapshot are routed again, fill goes back, and the stage is checked.
proc reroute_changes {block start round} {
  global build
  set touched [touched_nets $block $start]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  lassign [change_counts $block $start] added
  puts "$round: $added cells added, [llength $touched] nets to route again"
  global_route -end_incremental
  set drc $build/reports/$round.drc
  detailed_route -output_drc $drc -verbose 1
  for {set call 2} {$call <= 3 && [router_violations $drc] > 0} {incr call} {
    detailed_route -output_drc $drc -verbose 1
  }
  set violations [router_violations $drc]
  puts "$round: $violations router violations, listed in $drc"
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  set faults [tool_wiring_faults]
  puts "$round: $faults wiring faults"
  set placement $build/reports/$round.placement
  if {[catch {check_placement -verbose -report_file_name $placement} message] || $violations > 0 || $faults > 0} {
    save_stage ${round}_failed
    error "the $round round leaves $violations router violations and $faults wiring faults, placement: $message"
  }
}

# HOLD ROUND
# On the extraction of the spares round, hold misses get delay buffers in
# free sites, with every other cell locked. Shift paths are timed too.
proc run_hold_round {from corners} {
  global sdc
  set ::clock_tree_built 1
  load_stage_at_corners $from $corners
  set block [ord::get_db_block]
  foreach corner $corners {
    read_spef -corner $corner [stage_file $from spef]
  }
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "hold: extracted setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  if {$hold >= 0} {
    puts "hold: nothing to repair"
    return
  }
  remove_fillers
  set start [layout_snapshot $block]
  global_route -start_incremental
  repair_timing -hold -hold_margin 5 {*}[tool_hold_repair_options] -max_buffer_percent 1
  legalize_new_cells $block $start 0
  lassign [change_counts $block $start] added removed resized moved
  if {$removed + $resized + $moved > 0} {
    error "hold: $removed cells removed, $resized resized, $moved moved"
  }
  reroute_changes $block $start hold
}
