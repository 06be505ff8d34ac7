source flow/hma_tile/setup.tcl

load_stage floorplan
read_sdc $repair_sdc

# The flow times scan_en as data, so that it gets a buffer tree and the shift
# paths get the same hold repair as the functional ones. test_mode keeps its
# functional value of 0: it only holds the clock gates open and the two mesh
# outputs low, and held at 1 it would leave the gates' enable paths untimed
# and unrepaired. The sign-off modes hold both by case analysis.
unset_case_analysis [get_ports scan_en]

# FIRST PLACEMENT
# For wire length alone, to give the flops their places for the chains.
set density 0.70
global_placement -density $density

# MESH PORT REGISTERS
# The placer drew the transmit registers up to 120 um from their pins, next
# to the queue logic that feeds them, and the wire to the pin then cost the
# mesh outputs their margin in flat timing (run tile-final-3). Every register
# that drives a mesh output, or takes a mesh input, through buffers and
# inverters alone is set beside its pin before the chains are stitched, held
# there through timing-driven placement and legalized with the rest.
proc port_register {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {$net ne "NULL"} {
    if {$input} {
      set loads [$net getITerms]
      if {[llength $loads] != 1} {
        return ""
      }
      set inst [[lindex $loads 0] getInst]
    } else {
      set driver [net_driver $net]
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
    }
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [iterm_net $inst [expr {$input ? "Y" : "A"}]]
  }
  return ""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_register_x [expr {[[$block getCoreArea] xMin] + round(1.5 * $dbu)}]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![string match mesh_* [$bterm getName]]} continue
  set register [port_register $bterm]
  if {$register eq ""} continue
  set box [$bterm getBBox]
  $register setLocation $port_register_x [expr {([$box yMin] + [$box yMax]) / 2}]
  $register setPlacementStatus FIRM
  lappend port_registers $register
}
puts "place: [llength $port_registers] mesh port registers set beside their pins"

# SCAN CHAINS
# The RTL runs chain k from scan_in[k] through chain k of every slice, from
# the south-west slice up the snake to the north-east one, to scan_out[k].
# Chains 0 to 7 here each take an eighth of the core flops, cut by height,
# between the last slice and scan_out[k]. Each ends on one of the core flops
# nearest the scan pins on the south edge, because the constraints give the
# scan outputs only part of the functional cycle. Chain 8 holds the fabric
# flops.
set block [ord::get_db_block]
set buffer BUFx2_ASAP7_75t_L
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hma_slice"} {
    lappend slices $inst
  }
}
if {[llength [scan_flops ""]]} {
  error "scan flops with a clock from no port: [llength [scan_flops ""]]"
}

set by_corner {}
foreach inst [scan_flops clk_core] {
  lassign [inst_centre $inst] x y
  lappend by_corner [list $inst [expr {$x + $y}]]
}
set by_corner [lmap entry [lsort -integer -index 1 $by_corner] {lindex $entry 0}]
set tails [lrange $by_corner 0 7]

set chain 0
foreach flops [order_scan_chains [lrange $by_corner 8 end] 8] tail $tails {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $port_net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "hma_slice"} {
    error "scan_out\[$chain\] is not driven by a slice's scan output"
  }
  set last_slice [[$driver getInst] getName]
  $driver disconnect
  set previous [odb::dbNet_create $block "${last_slice}_scan_out_$chain"]
  $driver connect $previous
  foreach inst [concat [lreverse $flops] [list $tail]] {
    [$inst findITerm SI] connect $previous
    set previous [iterm_net $inst QN]
  }
  drive_scan_out "scan_out\[$chain\]" $previous $buffer 1
  puts "scan: scan_in\[$chain\] -> scan_out\[$chain\]: slice chains up to $last_slice, then [expr {[llength $flops] + 1}] flops"
  incr chain
}

stitch_scan_chains [scan_flops clk_fabric] {scan_in[8]} {scan_out[8]} {*stage1*} $buffer 1

# PORT BUFFERS
# Every input and output port meets a buffer of its own, once the chains
# have their ports. The placer's command leaves out the clocks and the
# inputs under case analysis, such as test_mode: an input other than a clock
# whose loads are not one buffer gets one here, beside its pin.
buffer_ports -inputs -outputs -buffer_cell $buffer
set clock_ports {clk_core clk_fabric}
set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set plain [string map {[ _ ] {}} $name]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "${plain}_input_buffer"]
  set buffered_net [odb::dbNet_create $block "${plain}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$port_buffer findITerm A] connect $net
  [$port_buffer findITerm Y] connect $buffered_net
  set box [$bterm getBBox]
  set first_row [[lindex [$block getRows] 0] getBBox]
  $port_buffer setLocation [$box xMin] [expr {max([$box yMin], [$first_row yMin])}]
  $port_buffer setPlacementStatus PLACED
  lappend buffered $name
}
puts "place: [llength $buffered] inputs buffered beside the placer's command: $buffered"

# The scan output buffers are new and need their supply pins joined.
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $density
foreach register $port_registers {
  $register setPlacementStatus PLACED
}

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
