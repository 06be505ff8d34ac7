source flow/hma_slice/setup.tcl
source eco/kit_eco.tcl
source eco/v1.1/patch.tcl
source eco/v1.2/spares.tcl

# One group beside bank control and one beside convolution control: two
# groups are all that the slice's 63% leaves on the frozen placement's
# basis, after the kit update's cells.
set corners {slow typical fast}
proc slice_regions {block} {
  set bins [room_bins $block 5]
  set used [dict create]
  list [list bank [unit_anchors $block $bins {u_bank_ctrl.*} 1 used] clk_core] \
    [list conv [unit_anchors $block $bins {u_conv_ctrl.*} 1 used] clk_core]
}
proc slice_chains {block} {
  lmap chain {0 1 2 3 4 5 6 7} {string cat "scan_in\[" $chain "\]"}
}
if {$::env(ECO_FROM) eq "kit"} {
  run_spares_round kit $corners slice_regions slice_chains
} else {
  run_hold_round $::env(ECO_FROM) $corners
}
save_stage $::env(ECO_TO)
