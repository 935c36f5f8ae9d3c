# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL AND TOP GRID
# M1 and M2 rails with M5 straps feed the strips. M6 and M7 run over the whole die and drop onto the tiles'
# M5 straps, and M8 and M9 carry the supply down from the pins on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cuts are spread out where the default via arrays break the cut spacing rules between M6 and M7 and above M8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The core grid's M5 straps would stand across the straight B, C and D hops between tile rows. Each tile's halo
# therefore fills the channels on two opposite sides, east and west or north and south in a checkerboard, so
# that every channel is clear of M5 while the crossings, which no halo covers, keep their straps.
foreach inst [$block getInsts] {
  if {![regexp {^u_tile_([0-3])_([0-3])$} [$inst getName] -> row column]} {
    continue
  }
  set across [expr {($row + $column) % 2 == 0}]
  set west [expr {$across && $column > 0 ? $channel : 0}]
  set east [expr {$across && $column < 3 ? $channel : 0}]
  set north [expr {!$across && $row > 0 ? $channel : 0}]
  set south [expr {!$across && $row < 3 ? $channel : 0}]
  define_pdn_grid -name [$inst getName] -voltage_domains CORE -macro -instances [$inst getName] \
    -halo [list $west $south $east $north]
  add_pdn_connect -grid [$inst getName] -layers {M5 M6}
}

pdngen
