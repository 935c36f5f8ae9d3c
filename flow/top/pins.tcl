# PIN GRID
# West and east pins are on M4, north and south pins on M5, each centred on a track and 0.288 um deep.
set pin_depth 0.288
set pin_width 0.024
lassign $die die_west die_south die_east die_north

proc on_track {layer coordinate} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set dbu [expr {round($coordinate * $::dbu)}]
  ord::dbu_to_microns [expr {$origin + round(double($dbu - $origin) / $step) * $step}]
}

proc tile_pin_centre {tile pin} {
  set box [[[$::block findInst $tile] findITerm $pin] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc west_pin {port y} {
  place_pin -pin_name $port -layer M4 -pin_size [list $::pin_depth $::pin_width] \
    -location [list [expr {$::die_west + $::pin_depth / 2}] [on_track M4 $y]]
}

proc east_pin {port y} {
  place_pin -pin_name $port -layer M4 -pin_size [list $::pin_depth $::pin_width] \
    -location [list [expr {$::die_east - $::pin_depth / 2}] [on_track M4 $y]]
}

proc north_pin {port x} {
  place_pin -pin_name $port -layer M5 -pin_size [list $::pin_width $::pin_depth] \
    -location [list [on_track M5 $x] [expr {$::die_north - $::pin_depth / 2}]]
}

proc south_pin {port x} {
  place_pin -pin_name $port -layer M5 -pin_size [list $::pin_width $::pin_depth] \
    -location [list [on_track M5 $x] [expr {$::die_south + $::pin_depth / 2}]]
}

# OPERANDS AND ARRAY SCAN
# Each operand bit enters level with the tile pin that its lane reaches after the skew, and each array chain
# enters and leaves level with its tile row's own scan pins.
for {set lane 0} {$lane < 8} {incr lane} {
  set row [expr {$lane / 2}]
  set local [expr {$lane % 2}]
  for {set bit 0} {$bit < 32} {incr bit} {
    set tile_bit [expr {32 * $local + $bit}]
    west_pin "a_data\[[expr {32 * $lane + $bit}]\]" \
      [lindex [tile_pin_centre u_tile_${row}_0 "a_in_data\[$tile_bit\]"] 1]
    north_pin "b_data\[[expr {32 * $lane + $bit}]\]" \
      [lindex [tile_pin_centre u_tile_0_${row} "b_in_data\[$tile_bit\]"] 0]
  }
}
north_pin b_valid [lindex [tile_pin_centre u_tile_0_0 "b_in_ctrl\[0\]"] 0]
for {set row 0} {$row < 4} {incr row} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [expr {4 * $row + $chain}]
    west_pin "scan_in\[$port\]" [lindex [tile_pin_centre u_tile_${row}_0 "scan_in\[$chain\]"] 1]
    east_pin "scan_out\[$port\]" [lindex [tile_pin_centre u_tile_${row}_3 "scan_out\[$chain\]"] 1]
  }
}

# INSTRUCTION, RESET AND TEST
# These enter at the west end of the north strip, where the decoder serves both operand edges.
set pin_step 0.432
set ports [list a_valid rst_n test_mode scan_en scan_in\[16\] scan_in\[20\]]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend ports "a_instr\[$bit\]"
}
set y [expr {$array_north + 2.0}]
foreach port $ports {
  west_pin $port $y
  set y [expr {$y + $pin_step}]
}

# CORE SCAN
# The stitch cuts the top's flops into bands from north to south in the order of the chain inputs, so the
# inputs of chains 17 to 19 are spread down the west edge. All five top chains end at the east end of the
# north strip.
west_pin "scan_in\[17\]" [expr {$array_y + 3 * $pitch - $channel / 2}]
west_pin "scan_in\[18\]" [expr {$array_y + $pitch - $channel / 2}]
west_pin "scan_in\[19\]" [expr {$array_y - $channel}]
set y [expr {$array_north + 2.0}]
for {set port 16} {$port <= 20} {incr port} {
  east_pin "scan_out\[$port\]" $y
  set y [expr {$y + $pin_step}]
}

# CLOCKS AND RING
north_pin clk [expr {($array_x + $array_east) / 2}]
set x 3.0
foreach port {ring_clk ring_rst_n} {
  north_pin $port $x
  set x [expr {$x + $pin_step}]
}
set ring_ports [list valid]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend ring_ports "data\[$bit\]"
}
foreach port $ring_ports {
  north_pin ring_in_$port $x
  south_pin ring_out_$port $x
  set x [expr {$x + $pin_step}]
}

# NOTCH EDGES
# C enters on the notch's north-facing edge and D leaves on its west-facing edge, column 0 first,
# with each shape just outside the notch's obstruction.
set c_ports [list c_valid]
set d_ports [list d_valid]
for {set bit 0} {$bit < 256} {incr bit} {
  lappend c_ports "c_data\[$bit\]"
  lappend d_ports "d_data\[$bit\]"
}
set c_step 0.336
set x [expr {($notch_west + $notch_east - $c_step * ([llength $c_ports] - 1)) / 2}]
foreach port $c_ports {
  place_pin -pin_name $port -layer M5 -pin_size [list $pin_width $pin_depth] \
    -location [list [on_track M5 $x] [expr {$notch_north + $pin_depth / 2}]]
  set x [expr {$x + $c_step}]
}
set d_step 0.48
set y [expr {($notch_south + $notch_north + $d_step * ([llength $d_ports] - 1)) / 2}]
foreach port $d_ports {
  place_pin -pin_name $port -layer M4 -pin_size [list $pin_depth $pin_width] \
    -location [list [expr {$notch_west - $pin_depth / 2}] [on_track M4 $y]]
  set y [expr {$y - $d_step}]
}

# Every port must have been placed above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
