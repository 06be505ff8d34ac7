source flow/hma_tile/setup.tcl
source eco/v1.2/views.tcl
source eco/kit_eco.tcl
source eco/v1.1/patch.tcl

# SPARES
# A spare is free while its output is open, or for a flop while its D pin
# is on its group's tie net.
proc spare_free {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return 0
  }
  if {[string match SDF* $master]} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [string match spare_*_tie [$net getName]]}]
  }
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The free spare of a kind in a region nearest a point.
proc take_spare {block region kind x y} {
  set best ""
  foreach inst [$block getInsts] {
    if {![string match spare_${region}_*_${kind}* [$inst getName]]} continue
    if {![spare_free $inst]} continue
    lassign [inst_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free $kind spare left in region $region"
  }
  return $best
}

# RECIPE
proc read_recipe {path} {
  set channel [open $path]
  set lines {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    if {[llength $fields] < 3 || [lindex $fields 0] ni {flop inv nand2 nor2 ao21 oa21 xor2 buf connect drive}} {
      error "$path: a line that is not understood: $line"
    }
    lappend lines $fields
  }
  close $channel
  return $lines
}

# Every reference to the base is resolved before any pin moves, so that
# pin: and output: name the nets as they were.
proc resolve_base_nets {block lines} {
  set nets [dict create]
  foreach fields $lines {
    foreach field [lrange $fields 1 end] {
      set key [lindex [split $field =] end]
      if {[dict exists $nets $key]} continue
      set kind [lindex [split $key :] 0]
      set name [string range $key [expr {[string length $kind] + 1}] end]
      switch $kind {
        net {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            error "no net $name in the base"
          }
        }
        pin {
          set slash [string last / $name]
          set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
          if {$inst eq "NULL"} {
            error "no instance for $name in the base"
          }
          set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        }
        port {
          set net [port_input_net $block $name]
        }
        output {
          set net [[port_output_pin $block $name] getNet]
        }
        default {
          continue
        }
      }
      if {$net eq "NULL"} {
        error "$key has no net"
      }
      dict set nets $key $net
    }
  }
  return $nets
}

proc recipe_net {block nets key} {
  upvar $nets known
  if {[dict exists $known $key]} {
    return [dict get $known $key]
  }
  if {![string match new:* $key]} {
    error "a net that is not understood: $key"
  }
  set net [odb::dbNet_create $block eco4_[string range $key 4 end]]
  dict set known $key $net
  return $net
}

# Moves a pin onto a net, and notes both nets as changed.
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
}

# Takes a spare for each cell of the recipe, nearest the given point, and
# wires it. A spare taken into use is logic like any other and loses its
# dont_touch. Returns the spares taken, each with its function.
proc apply_recipe {block lines region x y} {
  set nets [resolve_base_nets $block $lines]
  set taken {}
  set moves {}
  foreach fields $lines {
    lassign $fields kind name
    switch $kind {
      connect {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "no instance $name"
        }
        foreach field [lrange $fields 2 end] {
          lassign [split $field =] pin key
          lappend moves [list [$inst findITerm $pin] $key]
        }
        continue
      }
      drive {
        lappend moves [list [port_output_pin $block $name] [lindex $fields 2]]
        continue
      }
    }
    set spare [take_spare $block $region $kind $x $y]
    $spare setDoNotTouch 0
    foreach field [lrange $fields 2 end] {
      lassign [split $field =] pin key
      set iterm [$spare findITerm $pin]
      if {$iterm eq "NULL"} {
        error "[$spare getName] has no pin $pin"
      }
      # A spare flop's output already leads the scan chain on, and its new
      # loads join that net.
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        if {[dict exists $nets $key]} {
          error "$key has two drivers"
        }
        dict set nets $key [$iterm getNet]
        continue
      }
      rewire $iterm [recipe_net $block nets $key]
    }
    lappend taken [list [$spare getName] $kind $name]
  }
  foreach move $moves {
    lassign $move iterm key
    rewire $iterm [recipe_net $block nets $key]
  }
  return $taken
}

# METAL CHANGE
# The recipe is wired onto spares of the register block's region and only
# the nets whose pins changed are routed again. Fill stays, and no cell may
# be added, removed, resized or moved.
set ::clock_tree_built 1
set corners {slow typical fast}
set sdc $repair_sdc
set from $::env(ECO_FROM)
load_stage_at_corners $from $corners
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner [stage_file $from spef]
}
read_sdc $sdc
set start [layout_snapshot $block]
set ::changed_nets [dict create]
global_route -start_incremental

lassign [centre_of $block {u_regs.*}] x y
set taken [apply_recipe $block [read_recipe $::env(ECO_RECIPE)] regs $x $y]
file mkdir $build/reports
set channel [open $build/reports/spares_taken.txt w]
foreach spare $taken {
  puts $channel [join $spare \t]
}
close $channel
puts "metal: [llength $taken] spares taken, listed in $build/reports/spares_taken.txt"

lassign [change_counts $block $start] added removed resized moved
if {$added + $removed + $resized + $moved > 0} {
  error "metal: $added cells added, $removed removed, $resized resized, $moved moved"
}
set touched {}
foreach name [dict keys $::changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [llength $touched] nets to route again"
global_route -end_incremental
set drc $build/reports/metal.drc
detailed_route -output_drc $drc -verbose 1
for {set call 2} {$call <= 3 && [router_violations $drc] > 0} {incr call} {
  detailed_route -output_drc $drc -verbose 1
}
set violations [router_violations $drc]
puts "metal: $violations router violations, listed in $drc"
set faults [tool_wiring_faults]
puts "metal: $faults wiring faults"
if {$violations > 0 || $faults > 0} {
  save_stage ${from}_failed
  error "the metal change leaves $violations router violations and $faults wiring faults"
}
save_stage $::env(ECO_TO)
