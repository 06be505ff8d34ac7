source flow/hma_slice/setup.tcl

# One corner a session: with several corners loaded, every view takes the
# clock-to-output of the slow one.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set views $build/views
file mkdir $views

read_corner_libraries [list $corner]
read_db [stage_file final odb]
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $sdc
set_kit_rules
read_spef [stage_file final spef]

# VIEWS
write_timing_model -library_name hma_slice_$corner -cell_name hma_slice $views/hma_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hma_slice.lef
}
