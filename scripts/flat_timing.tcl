proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set tile_netlist [setting FLAT_TILE_NETLIST build/hma_tile/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/hma_slice/final.v]
set tile_spef [setting FLAT_TILE_SPEF build/hma_tile/final.spef]
set slice_spef [setting FLAT_SLICE_SPEF build/hma_slice/final.spef]
set sdc [setting FLAT_SDC constraints/hma_tile.$mode.sdc]
set out [setting FLAT_OUT build/flatcheck/${corner}_$mode]
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5}
file mkdir $out

# Each finding goes to summary.txt as a key and its values.
set summary [open $out/summary.txt w]
proc result {args} {
  puts $::summary [join $args "\t"]
  flush $::summary
}
set start [clock milliseconds]
proc step {name} {
  result step $name [format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}]]
}
result corner $corner
result mode $mode
foreach file [list $tile_netlist $slice_netlist $tile_spef $slice_spef $sdc] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# LIBRARIES
# One corner a session, as sign-off times them. The slice's netlist takes the
# place of its timing view.
set block_libs {}
source flow/lib/kit.tcl
set_thread_count [setting THREADS 1]
read_corner_libraries [list $corner]
step libraries

# NETLISTS
read_verilog $tile_netlist
read_verilog $slice_netlist
link_design hma_tile
result read netlist $tile_netlist
result read netlist $slice_netlist
step netlists

# PARASITICS
# Read ahead of the constraints, because their port budgets count from the
# mean clock arrival at the registers, which needs the wires.
read_spef $tile_spef
result read spef $tile_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
  result read spef $slice_spef $slice
}
step parasitics

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
result read sdc $sdc

# The register that each clock's port budgets count from, as the constraints
# chose it. Flat, the mean arrival takes in the slices' registers too, which
# the tile's own sign-off leaves out.
foreach {clock budget} {clk_core core clk_fabric fabric} {
  set words [expr {[info exists ::$budget] ? [set ::$budget] : {}}]
  set at [lsearch -exact $words -reference_pin]
  result reference $clock [expr {$at >= 0 ? [get_full_name [lindex $words $at+1]] : "none"}]
}

# Port paths in groups of their own, to tell them from the paths between
# registers in the report
group_path -name tile_inputs -from [all_inputs]
group_path -name tile_outputs -to [all_outputs]
step constraints

# ANNOTATION
# A driver without parasitics but with loads is a wire that no SPEF
# describes. Unconnected outputs (the unused carry of a half adder) have none.
report_parasitic_annotation > $out/annotation.rpt
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set channel [open $out/unannotated.tsv w]
puts $channel "pin\tnet\tloads"
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set loads 0
  if {[llength $net]} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  puts $channel [join [list $name [expr {[llength $net] ? [get_full_name $net] : ""}] $loads] "\t"]
}
close $channel

# SLACK
foreach {side check} {max setup min hold} {
  report_worst_slack -$side -digits 2 > $out/${check}_worst.rpt
  report_tns -$side -digits 2 > $out/${check}_tns.rpt
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format end -no_line_splits -digits 2 > $out/${check}_ends.rpt
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance} -digits 2 > $out/${check}_paths.rpt
  report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
    -format end -no_line_splits -digits 2 > $out/${check}_failing.rpt
}
step reports

# CLOCK ARRIVALS
# Latency at every register and SRAM clock pin, with every derate off, so
# this comes last. Without LEF the SRAM is no macro to the timer, so it is
# told apart by its cell.
if {[setting FLAT_CLOCKS 1]} {
  unset_timing_derate
  set channel [open $out/latency.tsv w]
  puts $channel "clock\tkind\tpin\tearly\tlate"
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach edge {rise fall} {
      foreach pin [all_registers -clock $clock -${edge}_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq "fakeram_256x64"} {
          set kind sram
        } elseif {$edge eq "rise"} {
          set kind register
        } else {
          set kind falling
        }
        puts $channel [join [list $name $kind [get_full_name $pin] \
          [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]] "\t"]
      }
    }
  }
  close $channel
  result latency $out/latency.tsv
  step latency
}

result done
close $summary
