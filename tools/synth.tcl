lassign $argv top out sdc rtl_top boxes
set kit $::env(FLOW_HOME)/platforms/asap7
set libs $kit/lib/NLDM
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out

set_thread_count $threads

# LIBRARIES
# LVT is read first, so flops, clock gates and clock buffers come from it and
# it sets the units. SLVT follows for the paths that need it. The RVT sequential
# library is read only for the clock gate that the wrapper instantiates, and the
# RVT buffers only for the port driver that the constraints name.
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty [glob $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
read_liberty [glob $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty $libs/fakeram_256x64.lib

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
flow_source $kit/setRC.tcl

# CELLS
# Flops must have a scan twin (SDFH, SDFL), because the layout swaps every flop
# for one. DFFHQx4 and DFFLQx4 have none, and no scan flop has an asynchronous
# set or reset. Latches and clock gates are never inferred. The weak xp and x1p
# sizes crowd the pins at ASAP7's track pitch. SLVT is never used for
# sequential cells. RVT serves only the two cells named above.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* DHL* DLL*
  DFF*_ASAP7_75t_SL
  *_ASAP7_75t_R
}

# SLVT counts as twice its area, so it goes only where a path needs it and
# stays well under the share that the specification allows.
set_layout_estimate -figures {leak_price 1.0}

# REGISTERS
# Every register of the RTL stays, with the value the RTL gives it, so the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# SOURCES
read_rtl -top $top -include rtl -library_dir rtl \
  rtl/hma_pkg.sv $rtl_top
foreach box $boxes {
  read_rtl -blackbox $box
}
read_sdc -read_dir /opt/signoff $sdc

# The clock gate cell of every hma_clock_gate wrapper (u_icg) stays as written.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -effort high -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
