source [file join [file dirname [info script]] .. .. constraints hma_tile.func.sdc]

# MESH PORT MARGINS
# Flat timing across the chip counts the mesh budgets from the mean arrival
# of every core register, the slices' included, through a reference pin that
# shares only the trunk with the tile's port registers. Against the tile's
# own timing, that cost the mesh outputs 48 ps of setup at SS and the mesh
# inputs 9 ps of hold at FF (run tile-final-3), so the repairs work to 60 ps
# of setup and 20 ps of hold beyond the budgets on every mesh port.
set core [at_mean_arrival clk_core]
set mesh_inputs [get_ports {mesh_rx_valid mesh_rx_flit[*] mesh_tx_credit}]
set mesh_outputs [get_ports {mesh_rx_credit mesh_tx_valid mesh_tx_flit[*]}]
set_input_delay {*}$core -max 350 $mesh_inputs
set_input_delay {*}$core -min -20 $mesh_inputs
set_output_delay {*}$core -max 350 $mesh_outputs
set_output_delay {*}$core -min -20 $mesh_outputs
