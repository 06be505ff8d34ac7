source flow/hma_tile/setup.tcl

load_stage place

# GLOBAL ROUTE
file mkdir $build/reports
set report $build/reports/congestion.rpt
file delete $report
global_route -congestion_report_file $report -allow_congestion -verbose

# The router writes no report when no gcell edge is left over capacity.
if {![file exists $report]} {
  close [open $report w]
}

# OVERFLOW BY REGION
# The channels are the soft blockages of the floorplan: the vertical one
# between the slice columns, the horizontal ones between the rows and along
# the north edge. Every overflowed gcell edge of the report counts in the
# first region that holds its centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [[$blockage getBBox] getBox]
  set name [expr {[$box dx] < [$box dy] ? "vertical channel" : "horizontal channels"}]
  lappend regions [list $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend regions [list "over the slices" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

set overflow [dict create "vertical channel" 0 "horizontal channels" 0 "over the slices" 0 "hub" 0]
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[regexp {congestion:(\d+)} $line -> amount]} continue
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set where hub
  foreach region $regions {
    lassign $region name left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      set where $name
      break
    }
  }
  dict incr overflow $where $amount
}
close $channel

dict for {where amount} $overflow {
  puts [format "congestion: %-20s %6d tracks over capacity" $where $amount]
}
set summary [open $build/reports/congestion.summary w]
dict for {where amount} $overflow {
  puts $summary "$where: $amount"
}
close $summary
