# TILE ARRAY
# Tile u_tile_R_C counts rows from the north and columns from the west.
set halo 1.08
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxu_tile"} {
    continue
  }
  if {![regexp {u_tile_([0-3])_([0-3])$} [$inst getName] -> row column]} {
    error "tile instance [$inst getName] does not follow u_tile_R_C"
  }
  set x [expr {$array_x + $column * $pitch}]
  set y [expr {$array_y + (3 - $row) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr tiles
}
if {$tiles != 16} {
  error "found $tiles tiles, expected 16"
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# CHANNELS
# The channels are blocked out to the tiles' halo, except at the array's centre crossing and the four
# quadrant-centre crossings, which are kept for the clock tree's buffers.
set tree_crossings {{0 0} {0 2} {1 1} {2 0} {2 2}}

proc channel_span {origin index} {
  global pitch channel
  set high [expr {$origin + ($index + 1) * $pitch}]
  list [expr {$high - $channel}] $high
}

for {set index 0} {$index < 3} {incr index} {
  lassign [channel_span $array_x $index] west east
  lassign [channel_span $array_y $index] south north
  set vertical_start [expr {$array_y - $halo}]
  set horizontal_start [expr {$array_x - $halo}]
  for {set cross 0} {$cross < 3} {incr cross} {
    if {[list $index $cross] in $tree_crossings} {
      lassign [channel_span $array_y $cross] gap_low gap_high
      create_blockage -region [list $west $vertical_start $east [expr {$gap_low + $halo}]]
      set vertical_start [expr {$gap_high - $halo}]
    }
    if {[list $cross $index] in $tree_crossings} {
      lassign [channel_span $array_x $cross] gap_low gap_high
      create_blockage -region [list $horizontal_start $south [expr {$gap_low + $halo}] $north]
      set horizontal_start [expr {$gap_high - $halo}]
    }
  }
  create_blockage -region [list $west $vertical_start $east [expr {$array_north + $halo}]]
  create_blockage -region [list $horizontal_start $south [expr {$array_east + $halo}] $north]
}
