source flow/hma_tile/setup.tcl

load_stage floorplan

# The flow times scan_en as data, so that it gets a buffer tree and the shift
# paths get the same hold repair as the functional ones. test_mode keeps its
# functional value: in test mode both reset pins reach every register through
# the synchronizers' bypass, and those paths would crowd out the repair of the
# real ones. The sign-off modes hold both by case analysis.
unset_case_analysis [get_ports scan_en]

# FIRST PLACEMENT
# For wire length alone, to give the flops their places for the chains.
set density 0.70
global_placement -density $density

# SCAN CHAINS
# Chains 0 to 7 each take an eighth of the core flops, cut by height, and
# then run through chain k of every slice. Each starts on one of the core
# flops nearest the scan pins on the south edge, because the constraints give
# the scan inputs 300 ps of the functional cycle. The slices follow as a snake
# down the channel, east column first in each row, so every chain ends on the
# south-west slice, nearest the scan outputs. Chain 8 holds the fabric flops.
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
set slices [lmap entry [lsort -integer -decreasing -index 2 [lsort -integer -decreasing -index 1 $slices]] {
  lindex $entry 0
}]

set by_corner {}
foreach inst [scan_flops clk_core] {
  lassign [inst_centre $inst] x y
  lappend by_corner [list $inst [expr {$x + $y}]]
}
set by_corner [lmap entry [lsort -integer -index 1 $by_corner] {lindex $entry 0}]
set heads [lrange $by_corner 0 7]

set ties {}
set chain 0
foreach flops [order_scan_chains [lrange $by_corner 8 end] 8] head $heads {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [concat [list $head] $flops] {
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
  puts "scan: scan_in\[$chain\] -> scan_out\[$chain\]: [expr {[llength $flops] + 1}] flops, then [llength $slices] slice chains"
  incr chain
}
remove_dead_drivers [lsort -unique [lsearch -all -inline -not $ties NULL]]

stitch_scan_chains [scan_flops clk_fabric] {scan_in[8]} {scan_out[8]} {*stage1*} $buffer

# The scan output buffers are new and need their supply pins joined.
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $density

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# The first round leaves the crossbar's row buses to the slices a few tens of
# ps short on weak drivers and chains of small buffers (run tile-place-3).
# A second round with margin for routing sizes them up.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
improve_placement
check_placement

# HUB AND CHANNELS
# Logic belongs to the hub, and the channels take only the buffers and
# inverters of the repairs and, later, of the clock tree. Cells that timing
# repair draws into the channels are counted here.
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
  set width [expr {min([$box xMax], $hub_east) - [$box xMin]}]
  if {$width > 0} {
    set hub_rows [expr {$hub_rows + double($width) * [$box dy]}]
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
