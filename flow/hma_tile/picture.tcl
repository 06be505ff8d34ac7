# The placed tile with the router's overflowed gcells marked, drawn by
# OpenROAD's viewer from the DEF, because the place and route tool draws no
# picture.
#   QT_QPA_PLATFORM=offscreen openroad -gui flow/hma_tile/picture.tcl
source flow/hma_tile/setup.tcl

# The viewer stays open on an error, so a missing input ends the run here.
set report $build/reports/congestion.rpt
if {![file exists $report] || ![file exists $build/place.def]} {
  puts stderr "picture: $report or $build/place.def is missing"
  exit 1
}

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $build/place.def

set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $report]
gui::select_marker_category $markers

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1400 [file normalize $build/congestion.png]
exit
