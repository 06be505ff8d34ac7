# The register block's region of the 1.3 tile, drawn by OpenROAD's viewer
# from the final DEF, with the patch's cells highlighted.
#   BUILD_DIR=build/eco5/hma_tile QT_QPA_PLATFORM=offscreen openroad -gui eco/v1.3/picture.tcl
source flow/hma_tile/setup.tcl
source eco/v1.2/views.tcl

set def $build/final.def
if {![file exists $def]} {
  puts stderr "picture: $def is missing"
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
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# PATCH CELLS
# New cells in one colour, the rewired synchronizers and the quiet window in
# another, the spares beside the block in a third.
select -type Inst -name "eco5_*" -highlight 0
select -type Inst -name "u_regs.dropped_late*" -highlight 0
foreach pattern {u_regs.u_sync_in_reset.* u_regs.u_sync_levels.* u_regs.u_sync_dropped.* u_regs.reset_quiet*} {
  select -type Inst -name $pattern -highlight 1
}
select -type Inst -name "spare_regs_*" -highlight 2

# AREA
# The box of the register block and the patch, 15 um wider on each side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]] && ![string match eco5_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {15 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {$value / double($dbu)}}]
puts "picture: area $area um"
save_image -area $area -width 1000 [file normalize $build/patch.png]
exit
