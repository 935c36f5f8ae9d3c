foreach lef $::env(PNR_LEF) {
  read_lef $lef
}
read_db $::env(HANDOFF_DB)
set lef $::env(HANDOFF_LEF)

write_abstract_lef -bloat_occupied_layers $lef

# NOTCH
# The notch is the placement blockage at the die's southeast corner.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] && [$box xMin] > [$die xMin]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "abstract: no placement blockage at the die's southeast corner"
}
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_x [ord::dbu_to_microns [$notch xMin]]
set notch_y [ord::dbu_to_microns [$notch yMax]]
puts "notch x $notch_x to $width, y 0 to $notch_y"

# L-SHAPED OBSTRUCTIONS
# Every layer is blocked over the L only, so that the accumulation bank can be placed and routed in the notch.
set full [format "     RECT  0 0 %g %g ;" $width $height]
set shape [format "     RECT  0 0 %g %g ;\n     RECT  %g %g %g %g ;" $notch_x $height $notch_x $notch_y $width $height]
set file [open $lef]
set text [read $file]
close $file
set blanket [regexp -all -line "^[string map {. \\.} $full]\$" $text]
if {$blanket == 0} {
  error "abstract: no layer is blocked over the whole die"
}
set text [string map [list $full $shape] $text]

# OUTLINE
# The L is also given on the OVERLAP layer, last in the obstructions, because a reader whose technology lacks
# that layer drops the rest of the statement that names it.
set close "  END\nEND [$block getName]"
set outline [format "    LAYER OVERLAP ;\n     POLYGON  0 0 %g 0 %g %g %g %g %g %g 0 %g ;\n%s" \
  $notch_x $notch_x $notch_y $width $notch_y $width $height $height $close]
if {[string first $close $text] < 0} {
  error "abstract: no obstruction statement to close"
}
set text [string map [list $close $outline] $text]
set file [open $lef w]
puts -nonewline $file $text
close $file
puts "abstract: $blanket layers cut to the L"
