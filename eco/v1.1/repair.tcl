source flow/hma_tile/setup.tcl
source eco/views.tcl
source eco/kit_eco.tcl

# A repair round of the kit-update ECO on the 1.1 tile, which repairs only
# where setup or hold misses on the extraction of the round before. The
# kit-updated tile closed with 5 ps of setup in hand at this timing, and
# repairing to that floor again would change cells far from the patch.
set corners {slow typical fast}
set sdc $repair_sdc
run_kit_eco $::env(ECO_FROM) $corners 10 0 0 scan_en "" {clock_*}
save_stage $::env(ECO_TO)
