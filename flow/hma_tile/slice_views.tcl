# One timing view of the slice a session, for the corner that CORNER names
# (slow, typical or fast), and the abstract with the slow one: with several
# corners loaded, every view takes the slow clock-to-output.
source flow/hma_tile/setup.tcl
set slice_build [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "build/hma_slice"}]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_code [dict get {slow SS typical TT fast FF} $corner]

# SLICE DATABASE
set stage ""
foreach candidate {route clock place} {
  if {[file exists $slice_build/$candidate.odb]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  error "the slice has no placed database in $slice_build"
}
puts "slice views: $corner corner from $slice_build/$stage.odb"

# LIBRARIES
# The kit's procedures read the slow corner only.
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit_libs/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib*]
  }
}
read_liberty [glob $kit_libs/asap7sc7p5t_SEQ_RVT_${corner_code}_nldm_*.lib]
read_liberty [glob $kit_libs/asap7sc7p5t_INVBUF_RVT_${corner_code}_nldm_*.lib*]
read_liberty $kit_libs/fakeram_256x64.lib
read_db $slice_build/$stage.odb

# CONSTRAINTS
# The slice's functional constraints without set_driving_cell: the model
# would count the port's driving cell into every arc, so the tile would read
# hold from the slice about 25 ps better than flat timing does.
file mkdir $slice_views
set view_sdc $slice_views/hma_slice_views.sdc
set output [open $view_sdc w]
foreach file {constraints/hma_slice.func.sdc constraints/hma_slice.sdc} {
  set input [open $file]
  foreach line [split [read $input] \n] {
    if {[string match *set_driving_cell* $line] || [string match {source \[file join*} $line]} continue
    puts $output $line
  }
  close $input
}
close $output
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $view_sdc

# PARASITICS
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "route"} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name hma_slice_$corner -cell_name hma_slice \
  $slice_views/hma_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $slice_views/hma_slice.lef
}
