proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set corner [setting ARCS_CORNER slow]
set out [setting ARCS_OUT build/handoff/arcs/$corner.tsv]
set inputs {mesh_rx_flit[0] mesh_rx_flit[143] mesh_rx_flit[287] mesh_rx_valid mesh_tx_credit}
set outputs {mesh_tx_flit[0] mesh_tx_flit[144] mesh_tx_flit[287] mesh_tx_valid mesh_rx_credit}
file mkdir [file dirname $out]

# FLAT DESIGN
# Both netlists and their parasitics, as the project's flat timing reads
# them, with one corner a session.
set block_libs {}
source flow/lib/kit.tcl
set_thread_count [setting THREADS 4]
read_corner_libraries [list $corner]
set tile [setting ARCS_TILE build/hma_tile]
set slice_dir [setting ARCS_SLICE build/hma_slice]
read_verilog $tile/final.v
read_verilog $slice_dir/final.v
link_design hma_tile
read_spef $tile/final.spef
foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5} {
  read_spef -path $slice $slice_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/hma_tile.func.sdc

# With ARCS_DERATE=0 the derates of the constraints are taken off, to read
# the delays as the view's clock-to-output arcs hold them.
if {![setting ARCS_DERATE 1]} {
  unset_timing_derate
}


proc path_report {args} {
  with_output_to_variable text {report_checks {*}$args -format full -fields {slew} -digits 2 -no_line_splits}
  return $text
}

proc network_delays {text} {
  set delays {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
      lappend delays $delay
    }
  }
  return $delays
}

proc pessimism {text} {
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> credit]} {
      return [expr {abs($credit)}]
    }
  }
  return 0
}

proc report_slack {text} {
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      return $slack
    }
  }
  error "no slack in the report"
}

# Slew at a port, the larger of its rise and fall, read from the path's
# line that names it.
proc port_slew {text port} {
  foreach line [split $text \n] {
    if {[regexp {^\s*([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> slew delay time name] && $name eq $port} {
      return $slew
    }
  }
  return ""
}

set channel [open $out w]
puts $channel "corner\tport\tcheck\tslack\tlaunch_clock\tcapture_clock\tpessimism\tport_slew"
foreach {direction ports} [list input $inputs output $outputs] {
  foreach port $ports {
    foreach {side check} {max setup min hold} {
      if {$direction eq "input"} {
        set text [path_report -from [get_ports $port] -path_delay $side]
      } else {
        set text [path_report -to [get_ports $port] -path_delay $side]
      }
      lassign [network_delays $text] launch capture
      puts $channel [join [list $corner $port $check [report_slack $text] $launch $capture [pessimism $text] [port_slew $text $port]] \t]
      puts "$corner $port $check"
      puts $text
    }
  }
}

# Slew of the clock at its port
with_output_to_variable text {report_checks -to [get_ports mesh_tx_flit[0]] -path_delay max -format full_clock_expanded -fields {slew} -digits 2 -no_line_splits}
puts $channel [join [list $corner clk_core clock_slew "" "" "" "" [port_slew $text clk_core]] \t]
close $channel
