source flow/hma_tile/setup.tcl

load_stage clock

error "the route stage of $level is not written yet"
