# The 1.2 base's tile times its slices with the views of the spared slice.
if {$level eq "hma_tile"} {
  set slice_views build/eco3/hma_slice/views
  set block_lefs [list $slice_views/hma_slice.lef]
  set block_libs [list $slice_views/hma_slice_slow.lib]
}
