# Pictures of the tile, drawn by OpenROAD's viewer from the DEF, because the
# place and route tool draws none: the placement density, the router's
# overflowed gcells over it, or the routed layout.
#   PICTURE=layout|congestion|routed QT_QPA_PLATFORM=offscreen openroad -gui flow/hma_tile/picture.tcl
source flow/hma_tile/setup.tcl
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "congestion"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]

# The viewer stays open on an error, so a missing input ends the run here.
set report $build/reports/congestion.rpt
set def [expr {$picture eq "routed" ? "$build/final.def" : "$build/place.def"}]
if {($picture eq "congestion" && ![file exists $report]) || ![file exists $def]} {
  puts stderr "picture: $report or $def is missing"
  exit 1
}

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $def

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Standard cells are far below a pixel at this width, so the layout picture
# shows where they stand by their density.
if {$picture ne "routed"} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

if {$picture eq "congestion"} {
  set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $report]
  gui::select_marker_category $markers
  gui::set_display_controls "Layers/*" visible false
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $width [file normalize $build/$picture.png]
exit
