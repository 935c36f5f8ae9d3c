source flow/common/read_libraries.tcl
source flow/common/scan_swap.tcl
set build $::env(TOP_BUILD)

read_verilog $build/1_synth.v
link_design mxu
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# SCAN FLOPS
scan_swap scan_en

# OUTLINE
# The strips around the array keep fixed widths and the die follows the tile's side. Every edge is then a
# multiple of 0.432 um in x and 2.16 um in y, where sites, rows and the M4 and M5 tracks all meet.
set tile_master [[ord::get_db] findMaster mxu_tile]
set side [ord::dbu_to_microns [$tile_master getWidth]]
if {[ord::dbu_to_microns [$tile_master getHeight]] != $side} {
  error "mxu_tile is not square"
}
foreach step {0.432 2.16} {
  if {abs($side / $step - round($side / $step)) > 1e-6} {
    error "tile side $side um is not a multiple of $step um, so some hop pins would miss the tracks"
  }
}
set channel 10.8
set pitch [expr {$side + $channel}]
set array_size [expr {4 * $side + 3 * $channel}]
set west_strip 30.24
set east_margin 7.776
set north_strip 28.08
set south_strip 146.88                   ;# C band included
set array_x $west_strip
set array_y $south_strip
set array_east [expr {$array_x + $array_size}]
set array_north [expr {$array_y + $array_size}]
set die [list 0 0 [expr {$array_east + $east_margin}] [expr {$array_north + $north_strip}]]
set margin 1.08
initialize_floorplan -site asap7sc7p5t -die_area $die \
  -core_area [list $margin $margin [expr {[lindex $die 2] - $margin}] [expr {[lindex $die 3] - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# NOTCH
# The notch's west edge is the east edge of tile column 2, so that column 3 overhangs it.
set notch [list [expr {$array_x + 3 * $side + 2 * $channel}] 0 [lindex $die 2] 131.76]
lassign $notch notch_west notch_south notch_east notch_north
create_blockage -region $notch
# The obstructions stand two track pitches back from the two inner edges, so that the C and D pins and the
# rails along those edges keep their spacing to them.
set clearance 0.096
set notch_obstruction [list [expr {$notch_west + $clearance}] $notch_south $notch_east [expr {$notch_north - $clearance}]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [string match M* [$layer getName]]} {
    create_obstruction -region $notch_obstruction -layer [$layer getName]
  }
}

# TILES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/top/tiles.tcl

# ROWS AND TAPS
# Rows under the hard blockages are cut away, so that the notch and the channels get neither taps nor rails.
foreach row [$block getRows] {
  set box [$row getBBox]
  set whole [list [list [$box xMin] [$box xMax]]]
  set spans $whole
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] || [$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span low high
      if {[$area xMax] <= $low || [$area xMin] >= $high} {
        lappend kept $span
        continue
      }
      if {[$area xMin] > $low} {
        lappend kept [list $low [$area xMin]]
      }
      if {[$area xMax] < $high} {
        lappend kept [list [$area xMax] $high]
      }
    }
    set spans $kept
  }
  if {$spans eq $whole} {
    continue
  }
  lassign [$row getOrigin] origin y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set width [$site getWidth]
  odb::dbRow_destroy $row
  set piece 0
  foreach span $spans {
    lassign $span low high
    set x [expr {$origin + int(ceil(double($low - $origin) / $width)) * $width}]
    set sites [expr {($high - $x) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$piece $site $x $y $orient HORIZONTAL $sites $width
      incr piece
    }
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# TREE CROSSINGS
# The rows of the five crossings are blocked between their end taps, so that placement and repair leave them
# to the clock tree, whose buffers are placed there by hand. The taps stay outside the blockage because a
# fixed cell under one fails the placement check.
set tap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
foreach crossing $tree_crossings {
  lassign $crossing vertical horizontal
  lassign [channel_span $array_x $vertical] west east
  lassign [channel_span $array_y $horizontal] south north
  set low_x inf
  set low_y inf
  set high_x -inf
  set high_y -inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round($west * $dbu) && [$box xMax] <= round($east * $dbu)
        && [$box yMin] >= round($south * $dbu) && [$box yMax] <= round($north * $dbu)} {
      set low_x [expr {min($low_x, [$box xMin])}]
      set low_y [expr {min($low_y, [$box yMin])}]
      set high_x [expr {max($high_x, [$box xMax])}]
      set high_y [expr {max($high_y, [$box yMax])}]
    }
  }
  if {$high_x - $low_x <= 2 * $tap_width} {
    error "crossing $crossing has no rows for the clock tree"
  }
  odb::dbBlockage_create $block [expr {$low_x + $tap_width}] $low_y [expr {$high_x - $tap_width}] $high_y
}

# PINS AND GRID
source flow/top/pins.tcl
source flow/top/pdn.tcl

# REPORTS
report_design_area
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
