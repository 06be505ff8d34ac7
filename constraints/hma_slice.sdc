if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
# The timing views are written without the driver, because the model would
# count its delay into every arc and the tile times its own driver.
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the slice registers. The top's
# wire from the crossbar registers takes 300 ps of the cycle and never less
# than 40 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# CROSSBAR WRITE
set_input_delay {*}$outside -max 300 [get_ports {xbar_wr_valid xbar_wr_bank xbar_wr_row[*] xbar_wr_mask[*] xbar_wr_data[*]}]
set_input_delay {*}$outside -min 40 [get_ports {xbar_wr_valid xbar_wr_bank xbar_wr_row[*] xbar_wr_mask[*] xbar_wr_data[*]}]

# CROSSBAR READ
set_input_delay {*}$outside -max 300 [get_ports {xbar_rd_valid xbar_rd_bank xbar_rd_row[*]}]
set_input_delay {*}$outside -min 40 [get_ports {xbar_rd_valid xbar_rd_bank xbar_rd_row[*]}]
set_output_delay {*}$outside -max 300 [get_ports {xbar_rd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xbar_rd_data[*]}]

# ACCELERATOR
set_input_delay {*}$outside -max 300 [get_ports {acc_start acc_shape[*]}]
set_input_delay {*}$outside -min 40 [get_ports {acc_start acc_shape[*]}]
set_output_delay {*}$outside -max 300 [get_ports {acc_done acc_busy acc_mac_active}]
set_output_delay {*}$outside -min 0 [get_ports {acc_done acc_busy acc_mac_active}]

# RESET
# The core reset is already synchronized in the top, so it is timed like data.
set_input_delay {*}$outside -max 300 [get_ports rst_core_n]
set_input_delay {*}$outside -min 40 [get_ports rst_core_n]

# SCAN
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
