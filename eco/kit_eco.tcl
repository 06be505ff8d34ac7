# BANNED CELLS
# The kit update's list: one cell a line, with its family and rules.
proc read_banned_cells {path} {
  set channel [open $path]
  set header [gets $channel]
  if {$header ne "cell\tfamily\trules"} {
    error "$path: the header is not cell, family, rules"
  }
  set banned [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      error "$path: a row that is not understood: $line"
    }
    dict set banned [lindex $fields 0] [split [lindex $fields 2] ,]
  }
  close $channel
  if {[dict size $banned] == 0} {
    error "$path lists no cell"
  }
  return $banned
}

proc banned_instances {block banned} {
  set found {}
  foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc allowed_master {name banned} {
  if {[dict exists $banned $name]} {
    error "$name is banned itself"
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF macro $name"
  }
  return $master
}

# FOUR-INPUT AOI AND OAI
# No allowed cell has these functions. Each gate becomes a two-input AND or
# OR gate and a three-input AOI, OAI, NOR or NAND gate that drives the old
# output, chosen so that the input with the least setup slack passes the
# output gate alone.
set rebuild_cells {
  and AND2x2_ASAP7_75t_L or OR2x2_ASAP7_75t_L
  aoi AOI21x1_ASAP7_75t_L oai OAI21x1_ASAP7_75t_L
  nor NOR3x1_ASAP7_75t_L nand NAND3x1_ASAP7_75t_L
}

proc rebuilt_stem {cell} {
  if {[regexp {^(AOI22|AOI211|AOI31|OAI22|OAI211|OAI31)x} $cell -> stem]} {
    return $stem
  }
  return ""
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend iterms $iterm
  }
  return $iterms
}

# An instance name as a pattern that matches it alone. Names from a DEF
# keep their escapes, which are taken off first.
proc pattern_name {name} {
  set plain [string map {\\[ [ \\] ]} $name]
  string map {[ \\[ ] \\] * \\* ? \\?} $plain
}

# Setup slack at each input pin, read before any edit so that the timer
# updates once.
proc input_slacks {inst} {
  set name [pattern_name [$inst getName]]
  set slacks [dict create]
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} continue
    set pin_name [[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name/$pin_name]
    set slack [expr {[llength $pin] ? [get_property $pin slack_max] : 0.0}]
    if {![string is double -strict $slack]} {
      set slack 1e30
    }
    dict set slacks $pin_name $slack
  }
  return $slacks
}

proc worst_pin {slacks} {
  set worst ""
  dict for {pin slack} $slacks {
    if {$worst eq "" || $slack < [dict get $slacks $worst]} {
      set worst $pin
    }
  }
  return $worst
}

# The recipe of a gate: the input gate's kind and pins, then the output
# gate's kind and its pins, where "net" is the input gate's output.
proc rebuild_recipe {stem slacks} {
  set worst [worst_pin $slacks]
  set others [lsearch -all -inline -not -exact {A1 A2 A3} $worst]
  switch $stem {
    OAI22 - AOI22 {
      set first [expr {$stem eq "OAI22" ? "or" : "and"}]
      set output [expr {$stem eq "OAI22" ? "oai" : "aoi"}]
      if {$worst in {A1 A2}} {
        return [list $first {A B1 B B2} $output {A1 A1 A2 A2 B net}]
      }
      return [list $first {A A1 B A2} $output {A1 B1 A2 B2 B net}]
    }
    AOI211 - OAI211 {
      if {$worst in {A1 A2}} {
        set first [expr {$stem eq "OAI211" ? "and" : "or"}]
        set output [expr {$stem eq "OAI211" ? "oai" : "aoi"}]
        return [list $first {A B B C} $output {A1 A1 A2 A2 B net}]
      }
      set first [expr {$stem eq "OAI211" ? "or" : "and"}]
      set output [expr {$stem eq "OAI211" ? "nand" : "nor"}]
      return [list $first {A A1 B A2} $output [list A $worst B [expr {$worst eq "B" ? "C" : "B"}] C net]]
    }
    AOI31 - OAI31 {
      if {$worst eq "B"} {
        set worst A1
        set others {A2 A3}
      }
      set first [expr {$stem eq "OAI31" ? "or" : "and"}]
      set output [expr {$stem eq "OAI31" ? "oai" : "aoi"}]
      return [list $first [list A [lindex $others 0] B [lindex $others 1]] $output [list A1 $worst A2 net B B]]
    }
  }
  error "no recipe for $stem"
}

proc place_like {cell location orient} {
  $cell setOrient $orient
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
}

proc rebuild_gate {inst stem slacks masters index} {
  set block [ord::get_db_block]
  set nets [dict create]
  set output NULL
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      set output $net
    } elseif {$net eq "NULL"} {
      error "input [[$iterm getMTerm] getName] of [$inst getName] is not connected"
    } else {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {$output eq "NULL"} {
    error "[$inst getName] drives no net"
  }
  lassign [rebuild_recipe $stem $slacks] first_kind first_pins output_kind output_pins
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set middle [odb::dbNet_create $block kit_eco_${index}_net]
  dict set nets net $middle
  set first [odb::dbInst_create $block [dict get $masters $first_kind] kit_eco_${index}_input]
  foreach {pin from} $first_pins {
    [$first findITerm $pin] connect [dict get $nets $from]
  }
  [$first findITerm Y] connect $middle
  set last [odb::dbInst_create $block [dict get $masters $output_kind] kit_eco_${index}_output]
  foreach {pin from} $output_pins {
    [$last findITerm $pin] connect [dict get $nets $from]
  }
  [$last findITerm Y] connect $output
  place_like $first $location $orient
  place_like $last $location $orient
}

# REPLACEMENT
# SLVT cells take the LVT twin of the same name, whose LEF differs from
# theirs only in the implant layer, so they stay where they are and keep
# their wires. Returns the counts of swapped and rebuilt instances.
proc replace_banned_cells {banned} {
  global rebuild_cells
  set block [ord::get_db_block]
  set masters [dict create]
  dict for {kind name} $rebuild_cells {
    dict set masters $kind [allowed_master $name $banned]
  }
  set swapped 0
  set rebuilt 0
  set gates {}
  set twins {}
  foreach inst [banned_instances $block $banned] {
    set stem [rebuilt_stem [[$inst getMaster] getName]]
    if {$stem ne ""} {
      lappend gates [list $inst $stem [input_slacks $inst]]
    } else {
      lappend twins $inst
    }
  }
  foreach inst $twins {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L twin]} {
      error "no rule replaces $name"
    }
    set twin_master [allowed_master $twin $banned]
    if {[$twin_master getWidth] != [$master getWidth] || [$twin_master getHeight] != [$master getHeight]} {
      error "$twin does not share the footprint of $name"
    }
    $inst swapMaster $twin_master
    incr swapped
  }
  foreach gate $gates {
    lassign $gate inst stem slacks
    rebuild_gate $inst $stem $slacks $masters $rebuilt
    incr rebuilt
  }
  set left [llength [banned_instances $block $banned]]
  if {$left > 0} {
    error "$left banned instances are left after replacement"
  }
  return [list $swapped $rebuilt]
}

# SNAPSHOTS
# Master, place, orientation and the net on each signal pin of every
# instance, so that a change of sizes, places or connections shows.
proc layout_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $snapshot
}

proc instance_state {inst} {
  set pins {}
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins
}

# LVT and SLVT twins share their pins, so a swap between them leaves the
# wires as they fit.
proc footprint {state} {
  lreplace $state 0 0 [regsub {_ASAP7_75t_S?L$} [lindex $state 0] _ASAP7_75t_L]
}

# Nets whose wires no longer fit: those on an instance that is new, moved,
# resized or connected anew, and the nets that a removed instance was on.
proc touched_nets {block before} {
  set names [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set state [instance_state $inst]
    if {[dict exists $before $name] && [footprint [dict get $before $name]] eq [footprint $state]} continue
    foreach {pin net} [lindex $state 3] {
      if {$net ne ""} { dict set names $net 1 }
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 3] {
        if {$net ne ""} { dict set names $net 1 }
      }
    }
  }
  dict for {name state} $before {
    if {[dict exists $present $name]} continue
    foreach {pin net} [lindex $state 3] {
      if {$net ne ""} { dict set names $net 1 }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# Counts of the change from one snapshot to the layout now.
proc change_counts {block before} {
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $present $name]} { incr removed }
  }
  list $added $removed $resized $moved
}

# CLOCK NETWORK
# Repairs may resize or move cells of the clock tree to mend a near miss,
# so its drivers, and the instances that the level names, are held with
# dont_touch while the data paths are repaired.
proc clock_network_cells {block patterns} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set cells [$inst getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      dict set cells [$inst getName] 1
    }
  }
  set held {}
  foreach name [dict keys $cells] {
    if {[[$block findInst $name] isDoNotTouch]} continue
    lappend held [get_cells [pattern_name $name]]
  }
  return $held
}

# USEFUL SKEW
set skew_cell BUFx2_ASAP7_75t_L

# Where setup repair leaves a register's data late, and both the paths that
# the register launches and its hold have time in hand, its clock pin gets
# a delay buffer of its own. Returns the number of buffers.
proc delay_late_registers {cell target launch_floor hold_floor} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path_end endpoint]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
    set name [pattern_name [$inst getName]]
    set launch [get_property [get_pins $name/QN] slack_max]
    set hold [tcl::mathfunc::min {*}[lmap data {D SI} {get_property [get_pins $name/$data] slack_min}]]
    if {$launch < $launch_floor || $hold < $hold_floor} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name kit_eco_skew -net_name kit_eco_skew
    incr added
  }
  return $added
}

# Cells of the snapshot are locked while the others are legalized, so that
# only new cells move, and resized ones too unless resized is 0.
proc legalize_new_cells {block snapshot {resized 1}} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} continue
    if {$resized && [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# ROUND
# One round of the ECO on a routed stage at the given corners, timed on the
# parasitics extracted beside it. With a banned-cell list, the banned cells
# are replaced first. Repair runs where setup or hold reads under its floor,
# and only new and resized cells move in legalization.
proc run_kit_eco {from corners margin setup_floor hold_floor test_ports banned {held_patterns {}}} {
  global build sdc skew_cell
  set ::clock_tree_built 1
  load_stage_at_corners $from $corners
  unset_case_analysis [get_ports $test_ports]
  set block [ord::get_db_block]
  foreach corner $corners {
    read_spef -corner $corner [stage_file $from spef]
  }
  read_sdc $sdc
  unset_case_analysis [get_ports $test_ports]
  report_corners eco_before $corners
  report_stage eco_before
  unset_case_analysis [get_ports $test_ports]

  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "kit eco: %s extracted setup %.1f ps, hold %.1f ps" $from [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  set setup_floor [expr {$setup_floor * 1e-12}]
  set hold_floor [expr {$hold_floor * 1e-12}]
  if {$banned eq "" && $setup >= $setup_floor && $hold >= $hold_floor} {
    puts "kit eco: nothing to repair"
    return
  }

  # REPLACE
  remove_fillers
  set start [layout_snapshot $block]
  global_route -start_incremental
  if {$banned ne ""} {
    lassign [replace_banned_cells $banned] swapped rebuilt
    puts "kit eco: $swapped banned instances swapped for their LVT twins, $rebuilt four-input gates rebuilt"
    legalize_new_cells $block $start 0
  }
  set before [layout_snapshot $block]

  # REPAIR
  set clock_cells [clock_network_cells $block $held_patterns]
  set_dont_touch $clock_cells
  puts "kit eco: [llength $clock_cells] clock network cells held"
  repair_design
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "kit eco: after replacement setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  # The cells of failing paths are repaired first. Where that stalls, the
  # whole setup repair runs, which may also buffer and rebuild logic.
  if {$setup < $setup_floor} {
    repair_timing -setup -setup_margin $margin {*}[tool_setup_repair_options]
  }
  if {[sta::worst_slack_cmd max] < $setup_floor} {
    repair_timing -setup -setup_margin $margin
  }
  if {[sta::worst_slack_cmd max] < $setup_floor} {
    set delayed [delay_late_registers $skew_cell [expr {$setup_floor * 1e12}] 25 10]
    puts [format "kit eco: %d late registers clocked later, setup %.1f ps" $delayed [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  if {[sta::worst_slack_cmd min] < $hold_floor} {
    repair_timing -hold -hold_margin $margin {*}[tool_hold_repair_options] -max_buffer_percent 5
  }
  unset_dont_touch $clock_cells
  if {$banned ne ""} {
    set left [llength [banned_instances $block $banned]]
    if {$left > 0} {
      error "repair put in $left banned instances"
    }
  }

  # LEGALIZE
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
  puts "kit eco: $added cells added, $removed removed, $resized resized, $moved moved, [llength $touched] nets to route again"
  global_route -end_incremental
  set drc $build/reports/eco_$from.drc
  detailed_route -output_drc $drc -verbose 1
  for {set call 2} {$call <= 3 && [router_violations $drc] > 0} {incr call} {
    detailed_route -output_drc $drc -verbose 1
  }
  set violations [router_violations $drc]
  puts "kit eco: $violations router violations, listed in $drc"
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  set faults [tool_wiring_faults]
  puts "kit eco: $faults wiring faults"
  set placement $build/reports/eco_$from.placement
  if {[catch {check_placement -verbose -report_file_name $placement} message] || $violations > 0 || $faults > 0} {
    save_stage ${from}_failed
    error "the ECO round from $from leaves $violations router violations and $faults wiring faults, placement: $message"
  }
}
