set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lsort -dictionary -decreasing $names
}

# MESH LINK
# The router's pin order, north to south: receive and transmit bits of the
# upper half in pairs, the four link controls, then the lower half. Every pin
# is on M4 at 7 tracks (0.336 um), centred on the west edge, which keeps M6
# free for the crossbar rows.
set mesh {}
foreach rx [bits mesh_rx_flit*] tx [bits mesh_tx_flit*] {
  if {[regexp {\[143\]} $rx]} {
    lappend mesh mesh_rx_valid mesh_rx_credit mesh_tx_valid mesh_tx_credit
  }
  lappend mesh $rx $tx
}
if {[llength $mesh] != 580} {
  error "mesh link has [llength $mesh] pins, expected 580"
}

set mesh_pitch 0.336
set m4_pitch 0.048
set m4_offset 0.012
set top [expr {$die_height / 2 + ([llength $mesh] - 1) * $mesh_pitch / 2}]
set top [expr {$m4_offset + floor(($top - $m4_offset) / $m4_pitch) * $m4_pitch}]
set y $top
foreach pin $mesh {
  place_pin -pin_name $pin -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024}
  set y [expr {$y - $mesh_pitch}]
}

# SOUTH EDGE
# Register port, interrupt, fabric clock and reset and the test pins, west to
# east under the hub's south end, on M3 at 6 tracks (0.216 um). M3 carries no
# supply straps, so the pins are clear of the grid.
set south [concat \
  scan_en test_mode [bits scan_in*] [bits scan_out*] \
  ahb_hsel [bits ahb_haddr*] [bits ahb_htrans*] ahb_hwrite [bits ahb_hsize*] \
  [bits ahb_hburst*] [bits ahb_hprot*] ahb_hready \
  clk_fabric rst_fabric_n \
  [bits ahb_hwdata*] [bits ahb_hrdata*] ahb_hreadyout ahb_hresp irq]

set south_pitch 0.216
set m3_pitch 0.036
set m3_offset 0.009
set x [expr {$m3_offset + 20 * $m3_pitch}]
foreach pin $south {
  place_pin -pin_name $pin -layer M3 -location [list $x 0.12] -pin_size {0.018 0.24}
  set x [expr {$x + $south_pitch}]
}

# NORTH-EAST CORNER
# Core clock and reset on the east edge at the height of the north channel,
# where the clock trunk starts west on M6.
set corner_y [expr {$die_height - 6.0}]
set corner_y [expr {$m4_offset + floor(($corner_y - $m4_offset) / $m4_pitch) * $m4_pitch}]
place_pin -pin_name clk_core -layer M4 -location [list [expr {$die_width - 0.12}] $corner_y] \
  -pin_size {0.24 0.024}
place_pin -pin_name rst_core_n -layer M4 \
  -location [list [expr {$die_width - 0.12}] [expr {$corner_y - 2.016}]] -pin_size {0.24 0.024}

# Every port must have been placed by now.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports left without a pin: $unplaced"
}
