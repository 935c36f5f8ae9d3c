source flow/common/read_libraries.tcl
read_db $::env(TILE_ABSTRACT_DB)
set lef $::env(TILE_BUILD)/mxu_tile.lef
if {[info exists ::env(TILE_ABSTRACT_LEF)]} {
  set lef $::env(TILE_ABSTRACT_LEF)
}

# Every layer of the tile is blocked over its whole area, so the top routes across it on M6 and above only.
write_abstract_lef -bloat_occupied_layers $lef

# WINDOW OVER THE CLOCK PIN
# The blanket M5 blockage would also cover the clock pin in the middle of the tile. It is cut open by
# 0.5 um around the pin, so that the top can drop a via from M6 onto it.
set block [ord::get_db_block]
set side [ord::dbu_to_microns [[$block getDieArea] xMax]]
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x0 [expr {[ord::dbu_to_microns [$pin xMin]] - 0.5}]
set y0 [expr {[ord::dbu_to_microns [$pin yMin]] - 0.5}]
set x1 [expr {[ord::dbu_to_microns [$pin xMax]] + 0.5}]
set y1 [expr {[ord::dbu_to_microns [$pin yMax]] + 0.5}]
set full [format "LAYER M5 ;\n     RECT  0 0 %g %g ;" $side $side]
set window [format "LAYER M5 ;\n     RECT  0 0 %g %g ;\n     RECT  %g 0 %g %g ;\n     RECT  %g 0 %g %g ;\n     RECT  %g %g %g %g ;" \
  $x0 $side  $x1 $side $side  $x0 $x1 $y0  $x0 $y1 $x1 $side]
set file [open $lef]
set text [read $file]
close $file
if {[string first $full $text] < 0} {
  error "abstract: no blanket M5 blockage to open over the clock pin"
}
set file [open $lef w]
puts -nonewline $file [string map [list $full $window] $text]
close $file
