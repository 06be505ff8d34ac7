# FUNCTIONAL PATCH
# The cells of the new logic, cut out of the synthesized netlist of the
# patched RTL (scripts/eco_patch.py), are added to the layout. Each line of
# the patch is a cell or a register with its pins. A pin names a new net,
# an input port (joined behind the port's buffer), the output of a register
# that the layout holds, or the output port that it now drives. A rewire
# line names a register that the layout holds and the net its data input
# takes instead of its old one.
proc read_patch {path} {
  set channel [open $path]
  set cells {}
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] < 4 || [lindex $fields 0] ni {cell register rewire}} {
      error "$path: a line that is not understood: $line"
    }
    lappend cells $fields
  }
  close $channel
  if {[llength $cells] == 0} {
    error "$path holds no cell"
  }
  return $cells
}

# The net behind an input port's buffer, where the port has one.
proc port_input_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [iterm_net $inst Y]
    }
  }
  return $net
}

# The pin whose net an output port's new driver takes over: the input of the
# port's buffer, or the port's own net where it has no buffer.
proc port_output_pin {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver eq ""} {
    error "port $name has no driver"
  }
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    return [$inst findITerm A]
  }
  return $driver
}

proc patch_net {block key nets {prefix eco2}} {
  upvar $nets made
  lassign [split $key :] kind name pin
  switch $kind {
    net {
      if {![dict exists $made $name]} {
        dict set made $name [odb::dbNet_create $block ${prefix}_net[string map {_ ""} $name]]
      }
      return [dict get $made $name]
    }
    port {
      return [port_input_net $block $name]
    }
    register {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no register $name in the layout"
      }
      set net [iterm_net $inst $pin]
      if {$net eq "NULL"} {
        error "$name has nothing on $pin"
      }
      return $net
    }
  }
  error "a connection that is not understood: $key"
}

# Adds the patch at the given point and returns its registers. Old drivers
# of the output ports and of the rewired inputs are removed once they drive
# nothing. New cells and nets take the prefix.
proc apply_patch {cells location {prefix eco2}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set nets [dict create]
  set registers {}
  set old_drivers {}
  set rewires {}
  foreach fields $cells {
    lassign $fields kind name master_name
    if {$kind eq "rewire"} {
      lappend rewires $fields
      continue
    }
    if {$kind eq "register"} {
      if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
        error "register $name is a $master_name, which has no scan twin"
      }
      set master_name SDF$edge${drive}_$flavour
      # The layout keeps a bus bit's brackets escaped in a register's name,
      # as the netlist reader stores them. A bare bracket reads as a bus
      # index in the parasitics, and the register's nets lose their RC.
      set name [string map [list \[ \\\[ \] \\\]] $name]
    } else {
      set name ${prefix}_cell[string map {_ ""} $name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no LEF macro $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "the layout already holds $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach pin_key [lrange $fields 3 end] {
      lassign [split $pin_key =] pin key
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$master_name has no pin $pin"
      }
      if {$key eq "clock"} continue
      if {[string match output:* $key]} {
        set old [port_output_pin $block [string range $key 7 end]]
        set old_net [$old getNet]
        if {[$old isOutputSignal]} {
          $old disconnect
          lappend old_drivers [$old getInst]
          $iterm connect $old_net
          continue
        }
        set net [odb::dbNet_create $block ${prefix}_[string map {[ _ ] ""} [string range $key 7 end]]]
        $old disconnect
        $old connect $net
        $iterm connect $net
        set driver [net_driver $old_net]
        if {$driver ne "" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
          lappend old_drivers [$driver getInst]
        }
        continue
      }
      $iterm connect [patch_net $block $key nets $prefix]
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {$kind eq "register"} {
      lappend registers $inst
    }
  }
  foreach fields $rewires {
    lassign $fields kind name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no register $name in the layout to rewire"
    }
    foreach pin_key [lrange $fields 3 end] {
      lassign [split $pin_key =] pin key
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "$name has no input $pin"
      }
      set old [$iterm getNet]
      $iterm disconnect
      if {$old ne "NULL" && [set driver [net_driver $old]] ne ""} {
        lappend old_drivers [$driver getInst]
      }
      $iterm connect [patch_net $block $key nets $prefix]
    }
  }
  set removed [remove_dead_cells $block [lmap inst $old_drivers {$inst getName}]]
  puts "$prefix: [expr {[llength $cells] - [llength $rewires]}] cells added, [llength $registers] of them registers, [llength $rewires] registers rewired, $removed old cells removed"
  return $registers
}

# Cells that drive nothing any more are removed, and then the cells that
# only they drove. The work list holds names, because one cell can feed
# several removed ones and is gone by its second turn.
proc remove_dead_cells {block names} {
  set removed 0
  while {[llength $names]} {
    set inst [$block findInst [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$inst eq "NULL"} continue
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      } elseif {[$iterm isInputSignal] && [set driver [net_driver $net]] ne ""} {
        lappend inputs [[$driver getInst] getName]
      }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    lappend names {*}$inputs
  }
  return $removed
}

# The new registers go into the fabric clock's chain behind the chain flop
# nearest them, on that flop's clock and scan enable nets, so the chain
# keeps the order and the hold buffers that it has.
proc stitch_patch_registers {registers in_port} {
  set chain [chain_flops $in_port]
  if {[llength $chain] < 2} {
    error "the chain from $in_port holds [llength $chain] flops"
  }
  lassign [inst_centre [lindex $registers 0]] x y
  set best ""
  foreach flop [lrange $chain 0 end-1] {
    lassign [inst_centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set scan_input [next_scan_input [iterm_net $best QN]]
  if {$scan_input eq ""} {
    error "no scan input follows [$best getName]"
  }
  set previous [$scan_input getNet]
  $scan_input disconnect
  foreach register $registers {
    [$register findITerm SI] connect $previous
    [$register findITerm SE] connect [iterm_net $best SE]
    [$register findITerm CLK] connect [iterm_net $best CLK]
    set previous [iterm_net $register QN]
  }
  $scan_input connect $previous
  puts "eco2: [llength $registers] registers stitched into the chain from $in_port behind [$best getName], before [[$scan_input getInst] getName]"
  return [llength [chain_flops $in_port]]
}

# The centre of the instances whose names match, in database units.
proc centre_of {block pattern} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "no instance matches $pattern"
  }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}
