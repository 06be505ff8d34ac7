# DESIGN
set net_name $::env(NET)
set out $::env(OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCES
# Per square from the platform's per-um values at each layer's default
# width, per cut for the vias. The platform gives M8 and M9 none, and they
# take M7's 0.4 ohm a square, as the sign-off's drop analysis does.
set ch [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc [read $ch]
close $ch
foreach {all layer value} [regexp -all -inline -- {-layer (M[0-9]) -resistance ([0-9.eE+-]+)} $rc] {
  set l [$tech findLayer $layer]
  $l setResistance [expr {$value * 1000.0 * [$l getWidth] / double([$tech getDbUnitsPerMicron])}]
}
foreach {all layer value} [regexp -all -inline -- {-via (V[0-9]) -resistance ([0-9.eE+-]+)} $rc] {
  [$tech findLayer $layer] setResistance [expr {$value * 1000.0}]
}
foreach layer {M8 M9} { [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance] }
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  puts "R $layer [[$tech findLayer $layer] getResistance]"
}

# TILE CELL POWER
set watts [dict create]
set ch [open $::env(POWER_TSV)]
gets $ch
while {[gets $ch line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $ch

# PARTS
set ch [open $::env(PARTS)]
gets $ch
set parts {}
while {[gets $ch line] >= 0} { lappend parts [split $line \t] }
close $ch
if {[llength $parts] == 0} { error "$::env(PARTS): no parts" }

set shapes [dict create]
foreach row $parts {
  set slice_name [lindex $row 1]
  if {[dict exists $shapes $slice_name]} continue
  set inst [$block findInst $slice_name]
  if {$inst eq "NULL"} { error "no instance $slice_name in the tile" }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} continue
    foreach geom [$iterm getGeometries] {
      lassign $geom layer rect
      lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  if {$pins eq {}} { error "$slice_name has no pin shape on $net_name" }
  dict set shapes $slice_name $pins
}

# One LEF holds every part of this net, each with its own pieces of strap.
set use [expr {[[$block findNet $net_name] getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
set lef_path $out/parts.$net_name.lef
set lef [open $lef_path w]
puts $lef "VERSION 5.8 ;"
foreach row $parts {
  lassign $row name slice_name column row_index x0 y0 x1 y1 part_watts
  set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  lassign $box bx0 by0 bx1 by1
  set slice_box [[$block findInst $slice_name] getBBox]
  if {$bx0 < [$slice_box xMin] || $by0 < [$slice_box yMin] || $bx1 > [$slice_box xMax] || $by1 > [$slice_box yMax]} {
    error "$name lies outside $slice_name"
  }
  puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE [expr {($bx1 - $bx0) / double($dbu)}] BY [expr {($by1 - $by0) / double($dbu)}] ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  set pieces 0
  foreach shape [dict get $shapes $slice_name] {
    lassign $shape layer a b c d
    set a [expr {max($a, $bx0)}]; set b [expr {max($b, $by0)}]
    set c [expr {min($c, $bx1)}]; set d [expr {min($d, $by1)}]
    if {$a >= $c || $b >= $d} continue
    puts $lef "      LAYER $layer ;\n        RECT [expr {($a - $bx0) / double($dbu)}] [expr {($b - $by0) / double($dbu)}] [expr {($c - $bx0) / double($dbu)}] [expr {($d - $by0) / double($dbu)}] ;"
    incr pieces
  }
  # A part without a piece of strap would drop its power without a word.
  if {$pieces == 0} { error "$name holds no pin shape of $slice_name on $net_name" }
  puts $lef "    END\n  END $net_name\nEND $name"
}
puts $lef "END LIBRARY"
close $lef
read_lef $lef_path

set net [$block findNet $net_name]
set charged 0.0
foreach row $parts {
  lassign $row name slice_name column row_index x0 y0 x1 y1 part_watts
  set part [odb::dbInst_create $block [[ord::get_db] findMaster $name] $name]
  $part setLocation [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]
  $part setPlacementStatus FIRM
  [$part findITerm $net_name] connect $net
  dict set watts $name $part_watts
  set charged [expr {$charged + $part_watts}]
}
set slice_master [[[$block findInst [lindex [dict keys $shapes] 0]] getMaster] getName]
foreach slice_name [dict keys $shapes] {
  dict set watts $slice_name 0.0
  odb::dbInst_destroy [$block findInst $slice_name]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} { error "[$inst getName] has no parts in $::env(PARTS)" }
}
puts "parts: [llength $parts], [format %.3f [expr {1000 * $charged}]] mW"

set tile_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name] && [dict get $watts $name] > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    set tile_watts [expr {$tile_watts + [dict get $watts $name]}]
  }
}
puts "charged: [format %.3f [expr {1000 * $tile_watts}]] mW"

# SOURCES
# A 1 um box on M9 at each bump point; the net's own pins become plain wires.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net bump_source] }
set pin [odb::dbBPin_create $port]
set ch [open $::env(BUMPS)]
set text [read $ch]
close $ch
set at [string first "sources.$net_name = \[" $text]
if {$at < 0} { error "$::env(BUMPS): no sources.$net_name" }
set end [string first "\n\]" $text $at]
set count 0
foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [string range $text $at $end]] {
  set xd [expr {round($x * $dbu)}]; set yd [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$xd - 500}] [expr {$yd - 500}] [expr {$xd + 500}] [expr {$yd + 500}]
  incr count
}
if {$count == 0} { error "$::env(BUMPS): no M9 point in sources.$net_name" }
$pin setPlacementStatus FIRM
puts "sources: $count"

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
