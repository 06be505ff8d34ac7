if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell $mesh_driver -pin Y [get_ports {mesh_rx_valid mesh_rx_flit[*] mesh_tx_credit}]
set_load 10 [all_outputs]
set_load $mesh_load [get_ports {mesh_rx_credit mesh_tx_valid mesh_tx_flit[*]}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The slices' SRAMs have a typical view only, so in flat timing across the
# tile they take the slice's double derate.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers of each domain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# MESH RECEIVE
set_input_delay {*}$core -max 290 [get_ports {mesh_rx_valid mesh_rx_flit[*]}]
set_input_delay {*}$core -min 0 [get_ports {mesh_rx_valid mesh_rx_flit[*]}]
set_output_delay {*}$core -max 290 [get_ports mesh_rx_credit]
set_output_delay {*}$core -min 0 [get_ports mesh_rx_credit]

# MESH TRANSMIT
set_output_delay {*}$core -max 290 [get_ports {mesh_tx_valid mesh_tx_flit[*]}]
set_output_delay {*}$core -min 0 [get_ports {mesh_tx_valid mesh_tx_flit[*]}]
set_input_delay {*}$core -max 290 [get_ports mesh_tx_credit]
set_input_delay {*}$core -min 0 [get_ports mesh_tx_credit]

# REGISTER PORT
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1200 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1200 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# INTERRUPT
set_output_delay {*}$fabric -max 1200 [get_ports irq]
set_output_delay {*}$fabric -min 0 [get_ports irq]

# SCAN
# Chains 0 to 7 shift on the core clock and chain 8 on the fabric clock. The
# tester sits behind the chip's scan pins, so the tile keeps most of the cycle
# for the wire from the south edge to the first and last flop of each chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 100 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# RESETS
# Both reset pins are asynchronous to every clock and reach only the first
# stage of their two-stage synchronizers, in every mode. The wire is bounded to
# one core cycle so that a pulse of the minimum width reaches its flop within
# it; a hold check means nothing here.
# The input delays only give the timer a start for these pins; the bounds
# below replace the setup check that they would set. They count from the
# clock's source, not from a register's arrival, since the bounds leave
# clock latency out.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]
set_max_delay -ignore_clock_latency 700 -from [get_ports rst_core_n]
# No hold check on an asynchronous reset pin (bounded above).
set_false_path -hold -from [get_ports rst_core_n]
# Bounded like the core reset.
set_max_delay -ignore_clock_latency 700 -from [get_ports rst_fabric_n]
# No hold check on an asynchronous reset pin (bounded above).
set_false_path -hold -from [get_ports rst_fabric_n]

# CLOCK CROSSINGS
# The clocks are asynchronous. Every crossing passes a two-stage
# synchronizer, as a level, a toggle, a Gray-coded count or a handshake whose
# holding register is stable while its request is seen. The wire is bounded
# to 700 ps, under one core cycle, so that the bits of a Gray count part by
# no more than one increment and held data settle before their request. A
# core reset clears the count in one step of many bits, and the register
# block hides the count until that step has passed its synchronizer.
set_max_delay -ignore_clock_latency 700 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Asynchronous crossing: the setup side is bounded above, hold means nothing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Bounded like the crossings into the fabric domain.
set_max_delay -ignore_clock_latency 700 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Asynchronous crossing: the setup side is bounded above, hold means nothing.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
