source flow/hma_slice/setup.tcl
source flow/lib/eco.tcl

# Hold is repaired to a margin of 12 ps where it reads under 6 ps after
# extraction, since hold inside the slice reads a few ps worse in flat timing
# across the tile.
# A round starts from the routed layout, or from the last round, and the
# flow extracts each round's layout before the next.
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "final"}]
set corners {slow fast}
run_eco $from $corners 12 6 {scan_en test_mode}
save_stage $to
