source flow/hma_tile/setup.tcl
source flow/hma_tile/clock_tree.tcl

# Setup is repaired at SS and hold at both corners.
set corners {slow fast}
load_stage_at_corners place $corners
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set die [$block getDieArea]

# PLAN
# The trunk runs west from the corner pin along the middle of the north
# channel, then down the middle of the vertical channel to the root, level
# with the clock pins of the middle row. The hub leg leaves the root down to
# the channel between the middle and south rows and runs west in it to the
# hub.
foreach index {0 1 2 3 4 5} {
  set slice($index) [$block findInst u_slice_$index]
  set box [$slice($index) getBBox]
  set slice_box($index) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set pin_box [[$slice($index) findITerm clk_core] getBBox]
  set slice_pin($index) [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
}
set channel_x [expr {([lindex $slice_box(2) 2] + [lindex $slice_box(3) 0]) / 2}]
set north_y [expr {([lindex $slice_box(0) 3] + [um [$die yMax]]) / 2}]
set root_y [lindex $slice_pin(2) 1]
set hub_leg_y [expr {([lindex $slice_box(4) 3] + [lindex $slice_box(2) 1]) / 2}]
set hub_x [expr {[lindex $slice_box(4) 0] - 3.0}]
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {[um [$port_box xMin]] - 4.0}]
puts [format "clock: root at %.1f %.1f um, hub entry at %.1f %.1f um" $channel_x $root_y $hub_x $hub_leg_y]

# TRUNK
# A buffer at the pin, one at each corner, and one every 100 um at most. The
# router writes the trunk's double-width rule as minimum-width taper, so a
# run carries about 16 ohm/um on M6 and M7: with a buffer every 200 um the
# hub leg's input slew was 409 ps against 320 and clk_core's insertion 715 ps
# against 650 on the extracted wires (run tile-final-1).
set trunk_cell BUFx12f_ASAP7_75t_L
set step 100.0
set core_net [[$block findBTerm clk_core] getNet]
set sinks [$core_net getITerms]
set trunk_points [concat [list [list $port_x $north_y]] \
  [clock_points [list $port_x $north_y] [list $channel_x $north_y] $step]]
set trunk_nets [lay_clock_chain $core_net $trunk_points $trunk_cell clock_trunk_west]
set trunk_west [lindex $trunk_nets end]
set down_nets [lay_clock_chain $trunk_west \
  [clock_points [list $channel_x $north_y] [list $channel_x $root_y] $step] $trunk_cell clock_trunk_down]
set root_net [lindex $down_nets end]

# HUB LEG
set hub_down [lay_clock_chain $root_net \
  [clock_points [list $channel_x $root_y] [list $channel_x $hub_leg_y] $step] $trunk_cell clock_hub_down]
set hub_west [lay_clock_chain [lindex $hub_down end] \
  [clock_points [list $channel_x $hub_leg_y] [list $hub_x $hub_leg_y] $step] $trunk_cell clock_hub_west]
set spine_net [lindex $hub_west end]

# HUB SPINE
# Each of four taps serves a quarter of the hub's registers, split by
# height, and is reached from the hub entry by a chain of its own with a
# buffer every 100 um at most. One unbuffered spine net up and down the hub
# reached the far taps 100 to 112 ps after the entry with up to 353 ps of
# slew on the extracted wires (run tile-clock-2), where the placement
# estimate had them balanced with the near ones.
set registers {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  lappend registers [list $iterm [um $x] [um $y]]
}
set registers [lsort -real -index 2 $registers]
set quarter [expr {int(ceil([llength $registers] / 4.0))}]
set tap_nets {}
set tap_chain_nets {}
for {set part 0} {$part < 4} {incr part} {
  set group [lrange $registers [expr {$part * $quarter}] [expr {($part + 1) * $quarter - 1}]]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
  set y [lindex $group [expr {[llength $group] / 2}] 2]
  set chain_nets [lay_clock_chain $spine_net \
    [clock_points [list $hub_x $hub_leg_y] [list $x $y] $step] $trunk_cell clock_hub_tap_$part]
  set tap_net [lindex $chain_nets end]
  lappend tap_nets $tap_net
  lappend tap_chain_nets {*}[lrange $chain_nets 0 end-1]
  set tap_sample($part) {}
  set count 0
  foreach entry $group {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $tap_net
    if {$count % 8 == 0} {
      lappend tap_sample($part) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    incr count
  }
}

# SLICE TAPS
# The root drives a buffer beside each slice clock pin, so that each slice's
# delay can be set on its own below.
foreach index {0 1 2 3 4 5} {
  lassign $slice_pin($index) x y
  set x [expr {$index % 2 ? $x - 2.0 : $x + 2.0}]
  set slice_net($index) [lindex [lay_clock_chain $root_net [list [list $x $y]] $trunk_cell clock_slice_$index] end]
  set pin [$slice($index) findITerm clk_core]
  $pin disconnect
  $pin connect $slice_net($index)
}

# The trunk's buffers stand where they were laid. The channels are full of
# the crossbar's repeaters, among which legalizing moved the hub leg's first
# buffer 96 um east and left 280 um of the leg unbuffered (run tile-final-1).
# Each is set on the nearest site of its row and held there, and legalizing
# moves the repeaters instead.
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|hub_down|hub_west|hub_tap|slice)_} [$inst getName]]} {
    hold_on_site $inst
  }
}
global_connect
detailed_placement

# TRUNK WIRES
# Double width and spacing, the horizontal runs on M6 and the vertical ones
# on M7. The tree builder leaves these nets as they are.
create_ndr -name clock_trunk -width *2 -spacing *2
set horizontal [concat [lrange $trunk_nets 0 end-1] [lrange $hub_west 0 end-1]]
set vertical [concat $trunk_west [lrange $down_nets 0 end-1] $root_net $hub_down $spine_net $tap_chain_nets]
foreach net [concat $horizontal $vertical] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
tool_net_layers [get_nets [lmap net $horizontal {$net getName}]] M6
tool_net_layers [get_nets [lmap net $vertical {$net getName}]] M7

# HUB AND FABRIC TREES
# Only the spine's taps and the fabric clock get a tree from the builder.
# The skew limit keeps the mesh port registers together.
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets {$net getName}] clk_fabric] {*}[tool_tree_options 30 70]
report_cts

# BALANCE
# The slices' registers lie behind their own trees, about 200 to 290 ps at
# SS. Each slice pin is delayed until the middle of its register arrivals
# meets the mean arrival at the hub's registers, and the hub leg is delayed
# where a slice already lands late. Arrivals are late ones at SS, without
# the derates.
set_propagated_clock [all_clocks]
without_derates
estimate_parasitics -placement
set slow_lib [lindex $block_libs 0]

# The four taps' trees come out some tens of ps apart: the early ones are
# delayed to the latest.
set delay_cell BUFx4f_ASAP7_75t_L
set delay_step 16.0
for {set part 0} {$part < 4} {incr part} {
  set tap_pins($part) [get_pins $tap_sample($part)]
}
set means [lmap part {0 1 2 3} {mean_arrival $tap_pins($part)}]
puts [format "clock: hub taps at %s ps" [lmap value $means {format %.1f $value}]]
set latest [tcl::mathfunc::max {*}$means]
foreach part {0 1 2 3} mean $means {
  set tap [$block findInst clock_hub_tap_${part}_0]
  lassign [$tap getLocation] x y
  for {set count [expr {round(($latest - $mean) / $delay_step)}]} {$count > 0} {incr count -1} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins clock_hub_tap_${part}_0/A] \
      -location [list [um $x] [um $y]] -buffer_name clock_hub_tap_delay_$part -net_name clock_hub_tap_delay_$part
  }
}
estimate_parasitics -placement
puts [format "clock: hub taps at %s ps" [lmap part {0 1 2 3} {format %.1f [mean_arrival $tap_pins($part)]}]]
set hub_registers [concat $tap_pins(0) $tap_pins(1) $tap_pins(2) $tap_pins(3)]

set hub_driver [$spine_net getFirstDriverInst]
for {set round 0} {$round < 12} {incr round} {
  set mean [mean_arrival $hub_registers]
  set lateness [lmap index {0 1 2 3 4 5} {slice_lateness $slow_lib $index $mean}]
  puts [format "clock: hub mean %.1f ps, slices %s ps" $mean [lmap value $lateness {format %+.1f $value}]]
  if {[tcl::mathfunc::max {*}$lateness] <= $delay_step / 2} break
  set location [list [um [lindex [$hub_driver getLocation] 0]] [um [lindex [$hub_driver getLocation] 1]]]
  insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [$hub_driver getName]/A] \
    -location $location -buffer_name clock_hub_delay -net_name clock_hub_delay
  estimate_parasitics -placement
}
proc estimated_lateness {index} {
  global slow_lib hub_registers
  estimate_parasitics -placement
  slice_lateness $slow_lib $index [mean_arrival $hub_registers]
}
delay_slices $delay_cell $delay_step estimated_lateness
detailed_placement

# The trunk, taps and delays are kept as they stand from here on.
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# PORT BUDGETS
# The budgets follow the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $repair_sdc
unset_case_analysis [get_ports scan_en]

# REPAIR
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
check_placement

estimate_parasitics -placement
report_corners clock $corners
report_stage clock
report_utilization clock
save_stage clock
report_clock_arrivals clock
report_tile_clock clock $corners
