source flow/hma_slice/setup.tcl
source flow/lib/eco.tcl

# Hold is repaired to a margin of 12 ps where it reads under 6 ps after
# extraction, since hold inside the slice reads a few ps worse in flat timing
# across the tile.
set corners {slow fast}
run_eco $corners 12 6 {scan_en test_mode}
save_stage final
