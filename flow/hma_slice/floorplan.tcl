source flow/hma_slice/setup.tcl

read_kit
read_netlist $build/synth/hma_slice.v hma_slice
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMS
set sram_master fakeram_256x64
set sram_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_names [$inst getName]
  }
}
set sram_names [lsort -dictionary $sram_names]
if {[llength $sram_names] != 8} {
  error "expected 8 instances of $sram_master, found [llength $sram_names]"
}
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# SCAN FLOPS
# Swapped before the outline is sized, so the height counts the scan flops.
swap_scan_flops scan_en

# OUTLINE
# The SRAM row sets the width: four back-to-back pairs with 10 um channels
# between them and 5 um at both ends, enough for the pins to escape on M3
# and M5. The height gives the placed standard cells 63% of the rows above
# the SRAM row and its keep-out. Placement adds taps, port buffers, the scan
# enable tree and setup repair to the scan netlist; the allowance for them is
# measured in the floorplan derivation.
set end_channel 5.0
set shared_channel 10.0
set sram_keepout 2.0
set utilization 0.63
set placement_growth 0.040
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set placed_area [expr {$cell_area * (1 + $placement_growth)}]
set row_width [expr {2 * $end_channel + 8 * $sram_width + 3 * $shared_channel}]
set sites [expr {int(ceil($row_width / $site_width))}]
set width [expr {$sites * $site_width}]
set cell_rows_height [expr {$placed_area / $utilization / $width}]
set rows [expr {int(ceil(($sram_height + $sram_keepout + $cell_rows_height) / $row_height))}]
set height [expr {$rows * $row_height}]
puts [format "floorplan: scan netlist %.1f um2, %.1f um2 once placed, at %.0f%% %.2f um of rows; core %.3f x %.3f um" \
  $cell_area $placed_area [expr {100 * $utilization}] $cell_rows_height $width $height]

# The core stands back from the die so that the rails on its edge stay
# inside, by whole sites and rows. In y the margin is also a whole number of
# M4 tracks, so the SRAM pins on the core's south edge land on track.
set margin_x 1.08
set margin_y 2.16
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_kit_rules

# SRAM ROW
# Flush with the south edge, pins outward: each pair is R0 then MY, so the
# shared channels carry the pins of two SRAMs and the end channels one.
set pitch [expr {2 * $sram_width + $shared_channel}]
set index 0
foreach name $sram_names {
  set pair [expr {$index / 2}]
  set x [expr {$margin_x + round(($end_channel + $pair * $pitch) / $site_width) * $site_width}]
  set x [expr {$x + ($index % 2) * $sram_width}]
  set orientation [expr {$index % 2 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $margin_y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# ROWS AND TAPS
# The keep-out removes the rows from every pin channel, because rows under
# 14 um beside an SRAM would get no tap.
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $end_channel -halo_width_y $sram_keepout

# CHANNEL MOUTHS
# The bank control gathers where the pin channels open north of the SRAM
# row. A soft blockage over each SRAM's half of its channel mouth keeps
# global placement from packing the mouth shut.
set half_channel [expr {$shared_channel / 2}]
set mouth_depth 6.0
set mouth_bottom [expr {$margin_y + $sram_height + $sram_keepout}]
foreach name $sram_names {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set left [expr {double([$box xMax]) / $dbu}]
  } else {
    set left [expr {double([$box xMin]) / $dbu - $half_channel}]
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($mouth_bottom * $dbu)}] \
    [expr {round(($left + $half_channel) * $dbu)}] [expr {round(($mouth_bottom + $mouth_depth) * $dbu)}]]
  $blockage setSoft
}

# PINS
# The crossbar and every other pin face the tile's vertical channel on the
# west edge, above the SRAM row so that no pin crowds an end channel. The
# clock enters at the middle of that edge.
place_pin -pin_name clk_core -layer M4 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
set pin_floor [expr {$mouth_bottom + $mouth_depth}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
  -exclude left:0-$pin_floor -exclude top:* -exclude bottom:* -exclude right:*

source flow/hma_slice/pdn.tcl

report_utilization floorplan
save_stage floorplan
