# One register-to-register path of a tile layout at SS, with the clock paths
# expanded, for a comparison of two layouts of the same netlist region.
# The tile is read from its netlist and the router's extraction, with the
# slice's slow view, as the hand-off views read it.
#   TRACE_TILE   the tile's build folder (final.v, final.spef)
#   TRACE_SLICE  the slice's slow Liberty view
#   TRACE_FROM   the launching register's clock pin
#   TRACE_TO     the capturing register's data pin
#   TRACE_OUT    the report; TRACE_OUT.nets.tsv lists the data path's nets
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "path_trace: $name is not set"
  }
  return $::env($name)
}

set block_libs [list [setting TRACE_SLICE]]
source flow/lib/kit.tcl
set_thread_count 4
read_corner_libraries [list slow]
set tile [setting TRACE_TILE]
read_verilog $tile/final.v
link_design hma_tile
read_spef $tile/final.spef
set ::clock_tree_built 1
read_sdc constraints/hma_tile.func.sdc

set from [get_pins [setting TRACE_FROM]]
set to [get_pins [setting TRACE_TO]]
if {[llength $from] != 1 || [llength $to] != 1} {
  error "path_trace: TRACE_FROM or TRACE_TO names no single pin"
}
set out [setting TRACE_OUT]
file mkdir [file dirname $out]
with_output_to_variable text {
  report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 -no_line_splits
}
if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
  error "path_trace: no path from [setting TRACE_FROM] to [setting TRACE_TO]"
}
set channel [open $out w]
puts $channel $text
close $channel

# The nets that the data path drives, in order.
set paths [find_timing_paths -from $from -to $to -path_delay max]
set channel [open $out.nets.tsv w]
puts $channel "net\tdriver"
foreach point [get_property [lindex $paths 0] points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} continue
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  puts $channel "[get_full_name $net]\t[get_full_name $pin]"
}
close $channel
puts "path_trace: $out"
