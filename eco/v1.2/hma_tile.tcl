source flow/hma_tile/setup.tcl
source eco/v1.2/views.tcl
source eco/kit_eco.tcl
source eco/v1.1/patch.tcl
source eco/v1.2/spares.tcl

# Groups with fabric-clock flops beside the register block, groups with
# core-clock flops beside the scheduler, and the rest spread over the
# standard-cell area with core-clock flops: 55 groups of 11 cells, about 1%
# of the tile's own instances.
set corners {slow typical fast}
set sdc $repair_sdc
proc tile_regions {block} {
  set bins [room_bins $block 5]
  set used [dict create]
  list [list regs [unit_anchors $block $bins {u_regs.*} 14 used] clk_fabric] \
    [list sched [unit_anchors $block $bins {u_scheduler.*} 10 used] clk_core] \
    [list spread [spread_anchors $block $bins 31 used clk_core 20] clk_core]
}

# The core chains reach the tile's own flops after the last slice.
proc tile_chains {block} {
  set starts {scan_in[8]}
  foreach net [$block getNets] {
    if {[regexp {^u_slice_[0-9]+_scan_out_[0-7]$} [$net getName]]} {
      lappend starts [$net getName]
    }
  }
  if {[llength $starts] != 9} {
    error "the tile has [llength $starts] chain starts, not 9"
  }
  return $starts
}
if {$::env(ECO_FROM) eq "kit"} {
  run_spares_round kit $corners tile_regions tile_chains
} else {
  run_hold_round $::env(ECO_FROM) $corners
}
save_stage $::env(ECO_TO)
