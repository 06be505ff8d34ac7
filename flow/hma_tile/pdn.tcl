# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 to M7 serve the hub and the channels.
# Over the slices pdngen leaves these layers out, so M6 stays free there for
# the crossbar rows. M8 and M9 cover the whole tile and carry nothing else.
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0

# M8 and M9 straps are sized in the floorplan derivation for the tile's share
# of the static drop. A 16 um bump pad covers at least two straps of its own
# net at any position, because each net repeats every 8 um.
set top_pitch 8.0
set top_width 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch \
  -offset [expr {$top_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch \
  -offset [expr {$top_pitch / 4}] -extend_to_boundary

# Cut pitches above M6 keep the vias as far apart as the layout rules ask (45
# nm between V6 cuts and between V7 cuts, 57 nm between V8 cuts), which
# pdngen's default arrays do not.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Every crossing of an M8 strap with a slice's M5 supply pin gets a stacked
# via through M6 and M7. Its M6 landing may be at most 0.64 um high, so the
# via takes six rows of cuts, not the full width of the strap, and the rest
# of the strap's width stays free for the crossbar rows on M6.
define_pdn_grid -name slice -macro -cells hma_slice
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen
