source flow/hma_tile/setup.tcl

load_stage floorplan

# The flow times scan_en and test_mode as data: scan_en then gets a buffer
# tree, and the shift paths get the same hold repair as the functional ones.
# The sign-off modes hold both by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# FIRST PLACEMENT
# For wire length alone, to give the flops their places for the chains.
set density 0.70
global_placement -density $density

# SCAN CHAINS
# Chains 0 to 7 each take an eighth of the core flops, cut by height, and
# then run through chain k of every slice, north to south down the channel.
# Chain 8 holds the fabric flops.
set block [ord::get_db_block]
set buffer BUFx2_ASAP7_75t_L
if {[llength [scan_flops ""]]} {
  error "scan flops with a clock from no port: [llength [scan_flops ""]]"
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hma_slice"} {
    lassign [inst_centre $inst] x y
    lappend slices [list $inst $x $y]
  }
}
set slices [lmap entry [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $slices]] {
  lindex $entry 0
}]

set ties {}
set chain 0
foreach flops [order_scan_chains [scan_flops clk_core] 8] {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [iterm_net $inst QN]
  }
  foreach slice $slices {
    set scan_in [$slice findITerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] ne "NULL"} {
      lappend ties [[$scan_in getNet] getFirstDriverInst]
      $scan_in disconnect
    }
    $scan_in connect $previous
    set scan_out [$slice findITerm "scan_out\[$chain\]"]
    set previous [$scan_out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$slice getName]_scan_out_$chain"]
      $scan_out connect $previous
    }
  }
  drive_scan_out "scan_out\[$chain\]" $previous $buffer
  puts "scan: scan_in\[$chain\] -> scan_out\[$chain\]: [llength $flops] flops, then [llength $slices] slice chains"
  incr chain
}
remove_dead_drivers [lsort -unique [lsearch -all -inline -not $ties NULL]]

stitch_scan_chains [scan_flops clk_fabric] {scan_in[8]} {scan_out[8]} {*stage1*} $buffer

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $density

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# HUB AND CHANNELS
# Logic belongs to the hub; the channels take only buffers and inverters of
# the repairs and, later, of the clock tree.
set hub_area 0.0
set hub_rows 0.0
set channel_logic {}
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channels [[$blockage getBBox] getBox]
  }
}
set dbu [$block getDbUnitsPerMicron]
set hub_east [lindex [lsort -integer [lmap slice $slices {[$slice getBBox] xMin}]] 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $hub_east} {
    set hub_rows [expr {$hub_rows + double([$box dx]) * [$box dy]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [inst_centre $inst] x y
  if {$x < $hub_east} {
    set hub_area [expr {$hub_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(BUF|INV|HB)} [$master getName]]} continue
  foreach box $channels {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      lappend channel_logic [$inst getName]
      break
    }
  }
}
puts [format "place: hub utilization %.1f%% (%.1f um2 of cells in %.1f um2 of rows)" \
  [expr {100 * $hub_area / $hub_rows}] [expr {$hub_area / $dbu / $dbu}] [expr {$hub_rows / $dbu / $dbu}]]
puts "place: [llength $channel_logic] logic cells in the channels [lrange $channel_logic 0 9]"

estimate_parasitics -placement
report_stage place
report_utilization place
save_stage place
