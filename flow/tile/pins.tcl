# PIN TRACKS
# Offsets are on the M4 and M5 tracks of the tile (0.012 um plus steps of 0.048 um). Tile origins at the top
# are multiples of 0.432 um in x and 2.16 um in y, so every pin stays on a top-level track.
set block [ord::get_db_block]
set die [$block getDieArea]
set side [ord::dbu_to_microns [$die xMax]]
set pitch 0.048
set offset 0.012
set spacing 4
array set used {}

proc track_of {position} {
  expr {int(round(($position - $::offset) / $::pitch))}
}

proc position_of {track} {
  expr {$::offset + $track * $::pitch}
}

# Nearest free track to a wanted position, keeping pins of one edge apart and clear of blocked tracks.
proc take_track {edge wanted} {
  set start [track_of $wanted]
  set last [track_of [expr {$::side - 0.2}]]
  for {set step 0} {$step < 2000} {incr step} {
    foreach track [list [expr {$start + $step}] [expr {$start - $step}]] {
      if {$track < 4 || $track > $last} {
        continue
      }
      set free 1
      for {set near [expr {$track - $::spacing + 1}]} {$near < $track + $::spacing} {incr near} {
        if {[info exists ::used($edge,$near)]} {
          set free 0
          break
        }
      }
      if {$free} {
        set ::used($edge,$track) 1
        return $track
      }
    }
  }
  error "pins: no free track on $edge near $wanted"
}

# The M5 straps run over the north and south edges, so their tracks are closed to pins there.
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set low [track_of [expr {[ord::dbu_to_microns [$box xMin]] - 0.06}]]
      set high [track_of [expr {[ord::dbu_to_microns [$box xMax]] + 0.06}]]
      for {set track $low} {$track <= $high} {incr track} {
        set used(north,$track) 1
        set used(south,$track) 1
      }
    }
  }
}

proc place_edge_pin {name layer edge track} {
  set position [position_of $track]
  switch $edge {
    west { set location [list 0 $position] }
    east { set location [list $::side $position] }
    south { set location [list $position 0] }
    north { set location [list $position $::side] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Bits of one lane spread evenly over the middle of the half that holds its element.
proc lane_positions {half count} {
  set half_side [expr {$::side / 2}]
  set start [expr {$half * $half_side + 0.1 * $half_side}]
  set span [expr {0.8 * $half_side}]
  set positions {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend positions [expr {$start + $span * ($bit + 0.5) / $count}]
  }
  return $positions
}

proc bus_bits {bus low count} {
  set names {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# WEST AND EAST
# Local row 0 is the north half. Each east output sits on the track of its west input.
for {set row 0} {$row < 2} {incr row} {
  set inputs [concat [bus_bits a_in_data [expr {32 * $row}] 32] [bus_bits a_in_ctrl [expr {8 * $row}] 8]]
  set outputs [concat [bus_bits a_out_data [expr {32 * $row}] 32] [bus_bits a_out_ctrl [expr {8 * $row}] 8]]
  set positions [lane_positions [expr {1 - $row}] [llength $inputs]]
  foreach input $inputs output $outputs position [lreverse $positions] {
    set track [take_track west $position]
    set used(east,$track) 1
    place_edge_pin $input M4 west $track
    place_edge_pin $output M4 east $track
  }
}

# Chain k enters and leaves in the k-th quarter from the north, where its flops are stitched.
for {set chain 0} {$chain < 4} {incr chain} {
  set track [take_track west [expr {$side * (7 - 2 * $chain) / 8.0}]]
  set used(east,$track) 1
  place_edge_pin "scan_in\[$chain\]" M4 west $track
  place_edge_pin "scan_out\[$chain\]" M4 east $track
}

set middle [expr {$side / 2}]
foreach name {tile_row[0] tile_row[1] scan_en} {
  place_edge_pin $name M4 west [take_track west $middle]
}

# NORTH AND SOUTH
# Local column 0 is the west half. Each south output sits on the track of its north input,
# and each north C output on the track of its south C input.
for {set column 0} {$column < 2} {incr column} {
  set north [concat \
    [bus_bits b_in_data [expr {32 * $column}] 32] [bus_bits b_in_ctrl [expr {2 * $column}] 2] \
    [bus_bits d_in_data [expr {32 * $column}] 32] [bus_bits d_in_ctrl [expr {2 * $column}] 2] \
    [bus_bits c_out_data [expr {32 * $column}] 32] [bus_bits c_out_ctrl [expr {7 * $column}] 7]]
  set south [concat \
    [bus_bits b_out_data [expr {32 * $column}] 32] [bus_bits b_out_ctrl [expr {2 * $column}] 2] \
    [bus_bits d_out_data [expr {32 * $column}] 32] [bus_bits d_out_ctrl [expr {2 * $column}] 2] \
    [bus_bits c_in_data [expr {32 * $column}] 32] [bus_bits c_in_ctrl [expr {7 * $column}] 7]]
  foreach north_pin $north south_pin $south position [lane_positions $column [llength $north]] {
    set track [take_track north $position]
    set used(south,$track) 1
    place_edge_pin $north_pin M5 north $track
    place_edge_pin $south_pin M5 south $track
  }
}

# CLOCK
# The clock pin lies on M5 at the centre of the tile, where the top's tree reaches it from M6.
set track [track_of $middle]
while {[info exists used(north,$track)]} {
  incr track
}
place_pin -pin_name clk -layer M5 -location [list [position_of $track] $middle] -pin_size {0.024 0.432}

# MATCHED OFFSETS
# Every output must sit exactly on its input's track across the tile, or the hop at the top bends.
set pairs {}
foreach {input output} {a_in_data a_out_data a_in_ctrl a_out_ctrl scan_in scan_out} {
  lappend pairs $input $output y
}
foreach {input output} {b_in_data b_out_data b_in_ctrl b_out_ctrl d_in_data d_out_data d_in_ctrl d_out_ctrl
                        c_in_data c_out_data c_in_ctrl c_out_ctrl} {
  lappend pairs $input $output x
}
set mismatched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {input output axis} $pairs {
    if {![regexp "^$input\\\[(\\d+)\\\]$" $name -> bit]} {
      continue
    }
    set partner [$block findBTerm "$output\[$bit\]"]
    set here [[lindex [$bterm getBPins] 0] getBBox]
    set there [[lindex [$partner getBPins] 0] getBBox]
    set low [expr {$axis eq "x" ? "xMin" : "yMin"}]
    set high [expr {$axis eq "x" ? "xMax" : "yMax"}]
    set center [ord::dbu_to_microns [expr {([$here $low] + [$here $high]) / 2}]]
    set on_track [expr {abs($center - [position_of [track_of $center]]) < 0.0005}]
    if {[$here $low] != [$there $low] || !$on_track} {
      puts "pins: $name and its output are not on one track"
      incr mismatched
    }
  }
}
if {$mismatched} {
  error "pins: $mismatched outputs off their input's track"
}
