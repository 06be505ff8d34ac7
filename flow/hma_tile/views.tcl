source flow/hma_tile/setup.tcl

# One corner a session: with several corners loaded, every view takes the
# clock-to-output of the slow one.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set views $::env(VIEWS)
file mkdir $views

# The slices are timed by the views of the design that is handed off.
if {[info exists ::env(SLICE_VIEWS)]} {
  set block_lefs [list $::env(SLICE_VIEWS)/hma_slice.lef]
  set block_libs [list $::env(SLICE_VIEWS)/hma_slice_slow.lib]
}

# CONSTRAINTS WITHOUT PORT DRIVERS
# The model would count a driving cell's delay into every arc, and the chip
# times its own drivers, so the views are written from copies of the
# functional constraints with every set_driving_cell line taken out.
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set view_sdc_dir $views/logs/constraints_$corner
file mkdir $view_sdc_dir
file copy -force $constraints/hma_tile.func.sdc $view_sdc_dir/hma_tile.func.sdc
set channel [open $constraints/hma_tile.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "$constraints/hma_tile.sdc sets no driving cell to take out"
}
if {[lsearch -regexp $kept set_driving_cell] >= 0} {
  error "$constraints/hma_tile.sdc sets a driving cell in a form that is not taken out"
}
set channel [open $view_sdc_dir/hma_tile.sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out"

# TIMING
read_corner_libraries [list $corner]
read_db [stage_file final odb]
set ::clock_tree_built 1
set_kit_rules
read_spef [stage_file final spef]
read_sdc $view_sdc_dir/hma_tile.func.sdc

# VIEWS
write_timing_model -library_name hma_tile_$corner -cell_name hma_tile $views/hma_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hma_tile.lef
}
