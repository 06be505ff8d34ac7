source flow/hma_tile/setup.tcl
source eco/v1.2/views.tcl
source flow/hma_tile/clock_tree.tcl

# TIMING ON EXTRACTED WIRES
set ::clock_tree_built 1
set corners {slow typical fast}
load_stage_at_corners final $corners
foreach corner $corners {
  read_spef -corner $corner [stage_file final spef]
}
read_sdc $sdc
report_corners final $corners
report_stage final
report_utilization final
report_clock_arrivals final
report_tile_clock final $corners
