source flow/hma_tile/setup.tcl
source eco/views.tcl
source eco/kit_eco.tcl

# The rounds run as those of the slice, on the repair constraints of the
# tile's own flow, with hold repaired to 10 ps where it misses. The slices
# are not set against the hub's clock again, and the designed clock
# structure (clock_*) is held as it stands.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set banned [expr {$from eq "frozen" ? [read_banned_cells $::env(BANNED_CELLS)] : ""}]
set corners {slow typical fast}
set sdc $repair_sdc
run_kit_eco $from $corners 10 5 0 scan_en $banned {clock_*}
save_stage $to
