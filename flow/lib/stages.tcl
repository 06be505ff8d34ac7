proc stage_file {stage extension} {
  global build
  return $build/$stage.$extension
}

# Every stage starts from the database that the one before it saved.
proc load_stage {stage} {
  global sdc
  read_libraries
  read_db [stage_file $stage odb]
  read_sdc $sdc
  set_kit_rules
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  write_verilog [stage_file $stage v]
}

proc report_stage {stage} {
  global build
  file mkdir $build/reports
  set report $build/reports/$stage.rpt
  puts "REPORT $report"
  report_design_area
  report_design_area > $report
  report_cell_usage >> $report
  report_worst_slack -digits 1
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 20 -format end >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

  # Structural checks for CI. Placement leaves the scan controls free so that
  # shift paths get repaired; hold them here as the functional mode does.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  check_setup -verbose > $build/reports/$stage.check_setup
  check_placement -verbose
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}

# Share of the rows' area that standard cells take, taps included, and the
# share of logic instances (taps left out) that are SLVT.
proc report_utilization {stage} {
  global build
  set block [ord::get_db_block]
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] ne "CORE"} continue
    incr logic
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set dbu [$block getDbUnitsPerMicron]
  set line [format "%s: standard cells %.1f um2, rows %.1f um2, utilization %.1f%%, SLVT %d of %d instances (%.1f%%)" \
    $stage [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}] \
    $slvt $logic [expr {100.0 * $slvt / max($logic, 1)}]]
  puts $line
  file mkdir $build/reports
  set channel [open $build/reports/$stage.utilization w]
  puts $channel $line
  close $channel
}

# As load_stage, with the libraries of every corner named.
proc load_stage_at_corners {stage corners} {
  global sdc
  read_corner_libraries $corners
  read_db [stage_file $stage odb]
  read_sdc $sdc
  set_kit_rules
}

# The worst setup and hold endpoint at each corner.
proc report_corners {stage corners} {
  global build
  file mkdir $build/reports
  set report $build/reports/$stage.corners
  file delete $report
  foreach corner $corners {
    foreach kind {max min} {
      report_checks -corner $corner -path_delay $kind -group_path_count 1 -format end >> $report
    }
  }
}

# Clock arrival at the register and macro clock pins, with the derates of
# the constraints taken off: the late arrival is that of the slowest corner
# loaded, the early one that of the fastest.
proc report_clock_arrivals {stage} {
  global build
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach lib_cell [get_lib_cells -quiet */fakeram_256x64] {
    set_timing_derate -cell_delay -early 1.0 $lib_cell
    set_timing_derate -cell_delay -late 1.0 $lib_cell
  }
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match SDF* [$master getName]]} {
      set kind registers
    } else {
      continue
    }
    foreach pin_name {CLK clk} {
      if {[$inst findITerm $pin_name] eq "NULL"} continue
      set pin [get_pins [$inst getName]/$pin_name]
      dict lappend arrivals "$kind late" [get_property $pin arrival_max_rise]
      dict lappend arrivals "$kind early" [get_property $pin arrival_min_rise]
    }
  }
  file mkdir $build/reports
  set channel [open $build/reports/$stage.clock w]
  dict for {key values} $arrivals {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s: %s clock arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps (%d pins)" \
      $stage $key [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}] [llength $values]]
    puts $line
    puts $channel $line
  }
  close $channel
}

# Violations in the router's -output_drc report.
proc router_violations {report} {
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $channel
  return $count
}
