source flow/hma_tile/setup.tcl

# The constraints of one mode as the tile signs off with them, written out
# after reading them on the final layout, so that the port budgets name the
# register that stands nearest the mean clock arrival at every corner.
set mode $::env(MODE)
set out $::env(SDC_OUT)

if {[info exists ::env(SLICE_VIEWS)]} {
  set block_lefs [list $::env(SLICE_VIEWS)/hma_slice.lef]
  set block_libs [list $::env(SLICE_VIEWS)/hma_slice_slow.lib]
}

set ::clock_tree_built 1
set corners {slow typical fast}
read_corner_libraries $corners
read_db [stage_file final odb]
set_kit_rules
foreach corner $corners {
  read_spef -corner $corner [stage_file final spef]
}
read_sdc constraints/hma_tile.$mode.sdc
write_sdc -no_timestamp $out
