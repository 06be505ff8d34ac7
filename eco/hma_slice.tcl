source flow/hma_slice/setup.tcl
source eco/kit_eco.tcl

# The first round starts from the frozen layout, extracted with the updated
# rules, and replaces the banned cells. Each later round starts from the
# extraction of the round before and repairs what reads under the floors.
# Setup is repaired where it reads under 5 ps, since a round's slack after
# its reroute and extraction fell up to 8 ps below the slack it repaired to.
# Hold is repaired to 12 ps where it reads under 6 ps, as in the frozen flow.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set banned [expr {$from eq "frozen" ? [read_banned_cells $::env(BANNED_CELLS)] : ""}]
set corners {slow typical fast}
run_kit_eco $from $corners 12 5 6 {scan_en test_mode} $banned
save_stage $to
