# Pictures of the slice, drawn by OpenROAD's viewer from the DEF, because the
# place and route tool draws none.
#   PICTURE=congestion|layout QT_QPA_PLATFORM=offscreen openroad -gui flow/hma_slice/picture.tcl
source flow/hma_slice/setup.tcl
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "layout"}]

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeram_256x64.lef

set block_name [expr {$picture eq "congestion" ? "clock" : "final"}]
read_def $build/$block_name.def

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# CONGESTION
# OpenROAD's own global router reroutes the placed slice with the flow's
# layers, so that its viewer can draw the demand of each gcell. The flow's
# overflow figures stay those of the route stage's log.
if {$picture eq "congestion"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1400 [file normalize $build/$picture.png]
exit
