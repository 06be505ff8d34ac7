source flow/hma_tile/setup.tcl
source flow/hma_tile/clock_tree.tcl
source flow/lib/eco.tcl

# Hold is repaired to a margin of 10 ps where it misses after extraction, at
# each corner that sign-off times; the earlier stages repair at SS and FF.
set corners {slow typical fast}
run_eco $corners 10 0 scan_en
save_stage final
