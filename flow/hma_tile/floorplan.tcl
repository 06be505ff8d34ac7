source flow/hma_tile/setup.tcl

read_kit
read_netlist $build/synth/hma_tile.v hma_tile
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# SLICE SIZE
# Taken from the slice abstract, so the outline follows the slice.
set slice_master [[ord::get_db] findMaster hma_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# OUTLINE
# Die margins of 8 sites and 2 rows, the x margin on the M3 and M5 track
# pitch too. Macro origins are kept on the M4 (y) and M5 (x) track pitch of
# 0.048 um, so the slice's tracks line up with the tile's.
set margin_x 0.432
set margin_y 0.54
set channel 12.0
set pitch 0.048
proc snap_up {value step {offset 0.0}} {
  set steps [expr {ceil(($value - $offset) / $step - 1e-6)}]
  return [format %.3f [expr {$offset + $steps * $step}]]
}

# Slice rows from the south edge up: the south row is flush with the core
# (within 0.036 um), and the row pitch is the slice height plus at most one
# channel.
set row_y {}
set y [snap_up $margin_y $pitch]
for {set row 0} {$row < 3} {incr row} {
  lappend row_y $y
  set next [snap_up [expr {$y + $slice_height + $channel}] $pitch]
  if {$next - $y - $slice_height > $channel} {
    set next [format %.3f [expr {$next - $pitch}]]
  }
  set y $next
}

# The die ends at most one channel above the north row, margin included, and
# the core on a whole number of placement rows.
set north_y [expr {[lindex $row_y 2] + $slice_height}]
set core_rows [expr {int(floor(($north_y + $channel - 2 * $margin_y) / $row_height + 1e-6))}]
set core_top [format %.3f [expr {$margin_y + $core_rows * $row_height}]]
set die_height [format %.3f [expr {$core_top + $margin_y}]]

# HUB WIDTH
# The hub's rows run the core's height and take the netlist's cells, each
# flop counted as its scan twin, and a fifth more for the repairs of the long
# crossbar and mesh wires, at 70%. The keep-out beside the west slices comes
# on top, and the width is kept on the 0.432 um step of the margin.
set hub_utilization 0.70
set repair_growth 1.2
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavour]} {
    set master [[ord::get_db] findMaster SDF$edge${drive}_$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set hub_rows [expr {$repair_growth * $cell_area / $hub_utilization / ($core_top - $margin_y)}]
set hub_width [snap_up [expr {$hub_rows + 0.864}] 0.432]
puts [format "floorplan: scan netlist %.1f um2, %.1f um2 once placed, at %.0f%% %.2f um of hub rows" \
  $cell_area [expr {$repair_growth * $cell_area}] [expr {100 * $hub_utilization}] $hub_rows]

# A mirrored slice lands on track only where its origin plus width is 0.024 um
# off the track pitch, so the west column moves east by up to 0.036 um.
set west_x [snap_up [expr {$margin_x + $hub_width}] $pitch \
  [expr {fmod(0.024 - $slice_width + 100 * $pitch, $pitch)}]]
set east_x [snap_up [expr {$west_x + $slice_width + $channel}] $pitch]
if {$east_x - $west_x - $slice_width > $channel} {
  set east_x [format %.3f [expr {$east_x - $pitch}]]
}
set core_right [snap_up [expr {$east_x + $slice_width}] $site_width $margin_x]
set die_width [format %.3f [expr {$core_right + $margin_x}]]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
source $kit_dir/openRoad/make_tracks.tcl
set_kit_rules
puts [format "floorplan: tile %.3f x %.3f um, hub %.3f um, slice %.3f x %.3f um" \
  $die_width $die_height [expr {$west_x - $margin_x}] $slice_width $slice_height]

# SLICES
# Slice n sits in row n / 2 counted from the north and in column n % 2 counted
# from the west: 0 and 1 north, 4 and 5 south. The west column is mirrored so
# that every slice faces its pins into the vertical channel.
set slices {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 6} {
  error "expected six instances of hma_slice, found [llength $slices]"
}
foreach name $slices {
  regexp {(\d+)$} $name -> index
  set row [expr {2 - $index / 2}]
  set column [expr {$index % 2}]
  set x [expr {$column == 0 ? $west_x : $east_x}]
  set orientation [expr {$column == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x [lindex $row_y $row]] \
    -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# CHANNELS
# The channels hold the clock tree and repeaters only. Soft blockages keep
# global placement out of them, while the tree builder, repair and the
# legalizer may still place cells there.
set channel_boxes [list \
  [list $west_x $north_y $core_right $core_top] \
  [list [expr {$west_x + $slice_width}] $margin_y $east_x $north_y]]
foreach row {0 1} {
  lappend channel_boxes [list $west_x [expr {[lindex $row_y $row] + $slice_height}] \
    $core_right [lindex $row_y [expr {$row + 1}]]]
}
foreach box $channel_boxes {
  create_blockage -soft -region $box
}

# ROWS AND TAPS
# Rows stop 16 sites and 2 rows short of every slice, so no cell crowds the
# slice pins. The kit's tap also serves as end cap, so the short rows of the
# vertical channel get a tap at each end.
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x 0.864 -halo_width_y 0.54

source flow/hma_tile/pins.tcl

# SCAN FLOPS
swap_scan_flops scan_en

source flow/hma_tile/pdn.tcl

report_utilization floorplan
save_stage floorplan
