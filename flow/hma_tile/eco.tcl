source flow/hma_tile/setup.tcl

load_stage route

error "the eco stage of $level is not written yet"
