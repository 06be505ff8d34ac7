set level hma_tile
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set sdc constraints/hma_tile.func.sdc
set repair_sdc flow/hma_tile/repair.sdc
set clock_wire_layer M5
set signal_layers M2-M7
set clock_layers M4-M7

# The slice's abstract and its slow timing view, as the slice hands them off.
set slice_views build/hma_slice/views
set block_lefs [list $slice_views/hma_slice.lef]
set block_libs [list $slice_views/hma_slice_slow.lib]

foreach part {kit stages scan} {
  source flow/lib/$part.tcl
}
