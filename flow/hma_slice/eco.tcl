source flow/hma_slice/setup.tcl

load_stage route

error "the eco stage of $level is not written yet"
