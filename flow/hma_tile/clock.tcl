source flow/hma_tile/setup.tcl

load_stage place

error "the clock stage of $level is not written yet"
