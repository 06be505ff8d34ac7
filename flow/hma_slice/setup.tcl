set level hma_slice
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set sdc constraints/hma_slice.func.sdc
set clock_wire_layer M5
set signal_layers M2-M5
set clock_layers M4-M5
set block_lefs {}
set block_libs {}

foreach part {kit stages scan} {
  source flow/lib/$part.tcl
}
