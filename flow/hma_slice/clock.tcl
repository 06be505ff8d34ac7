source flow/hma_slice/setup.tcl

load_stage place

error "the clock stage of $level is not written yet"
