set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_libs $kit_dir/lib/NLDM
set kit_site asap7sc7p5t
set kit_tap TAPCELL_ASAP7_75t_L

# Options of the place-and-route tool beyond OpenROAD's come from its hook
# file; without one they are empty.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
} else {
  proc tool_tree_options {skew slew} { return {} }
  proc tool_setup_repair_options {} { return {} }
  proc tool_hold_repair_options {} { return {} }
  proc tool_repair_limits_only {} {}
  proc tool_net_layers {nets layers} {}
  proc tool_wiring_faults {} {
    error "no wiring check without the place-and-route tool's hooks"
  }
}

# Liberty at the slow corner. LVT first, so it sets the units and gives flops
# and clock buffers; SLVT is there for repair. RVT is read only for the clock
# gate that the SRAM wrapper instantiates and for the port driver of the tile.
# The views of hardened blocks come from the level's block_libs and block_lefs.
proc read_libraries {} {
  global kit_libs block_libs
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [glob $kit_libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  read_liberty [glob $kit_libs/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
  read_liberty [glob $kit_libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
  read_liberty $kit_libs/fakeram_256x64.lib
  foreach lib $block_libs {
    read_liberty $lib
  }
}

proc read_kit {} {
  global kit_dir block_lefs
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit_dir/lef/fakeram_256x64.lef
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_libraries
}

proc read_netlist {netlist top} {
  read_verilog $netlist
  link_design $top
}

# Settings that every stage needs again after reading a database.
proc set_kit_rules {} {
  global kit_dir clock_wire_layer signal_layers clock_layers
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

  # No flop without a scan twin, no SLVT flop, and no RVT cell beyond the two
  # that are instantiated or named. The weak xp and x1p sizes crowd the pins.
  set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICG*
    DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
    *_ASAP7_75t_R
  }

  # The platform's clock wire value is that of a thin wire, far above the
  # layer that the level's clock tree runs on.
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer

  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Liberty at several corners in one session, for hold repair at the fast
# corner beside setup at the slow one. A block's slow view (NAME_slow.lib)
# stands for its view of the same corner.
set kit_corner_codes {slow SS typical TT fast FF}

proc read_corner_libraries {corners} {
  global kit_libs kit_corner_codes block_libs
  define_corners {*}$corners
  foreach corner $corners {
    set code [dict get $kit_corner_codes $corner]
    foreach vt {LVT SLVT} {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner [glob $kit_libs/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
      }
    }
    read_liberty -corner $corner [glob $kit_libs/asap7sc7p5t_SEQ_RVT_${code}_nldm_*.lib]
    read_liberty -corner $corner [glob $kit_libs/asap7sc7p5t_INVBUF_RVT_${code}_nldm_*.lib*]
    read_liberty -corner $corner $kit_libs/fakeram_256x64.lib
    foreach lib $block_libs {
      read_liberty -corner $corner [regsub {_slow\.lib$} $lib _$corner.lib]
    }
  }
}

# Extraction of the routed wires, written as SPEF. The technology LEF gives
# the cut layers no resistance, so the cuts take the values of the
# platform's RC script, in ohms, as in sign-off's extraction.
proc extract_routed_parasitics {spef} {
  global kit_dir
  set channel [open $kit_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set tech [ord::get_db_tech]
  foreach {line layer kilohms} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
}
