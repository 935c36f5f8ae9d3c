source flow/common/checks.tcl
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports

read_db $::env(ECO_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# NOTCH
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMin] <= [$die yMin]} {
    set notch [list [$box xMin] [$die yMin] [$die xMax] [$box yMax]]
  }
}
if {$notch eq ""} {
  error "eco: no hard blockage on the notch"
}
lassign $notch notch_west notch_south notch_east notch_north

# CLEARANCE
# Half of each layer's minimum spacing, in database units, as the specification's floorplan section gives it.
set clearance {}
foreach {layer microns} {
  M1 0.009 M2 0.009 M3 0.009 M4 0.012 M5 0.012 M6 0.016 M7 0.016 M8 0.020 M9 0.020
  V1 0.009 V2 0.009 V3 0.009 V4 0.0165 V5 0.0165 V6 0.0225 V7 0.0225 V8 0.0285 V9 0.0285
} {
  dict set clearance $layer [expr {round($microns * $dbu)}]
}

proc layer_clearance {layer} {
  set name [$layer getName]
  if {![dict exists $::clearance $name]} {
    error "eco: no clearance for layer $name"
  }
  dict get $::clearance $name
}

# A box is in the band when it comes nearer to the notch than its layer's clearance.
proc in_band {layer x0 y0 x1 y1} {
  set margin [layer_clearance $layer]
  expr {$x1 > $::notch_west - $margin && $y0 < $::notch_north + $margin}
}

# OBSTRUCTIONS
# The old obstructions stood 0.096 um back from the inner edges. The new ones reach the edges, and the router
# keeps its spacing to them, which is more than the clearance. On the pins' layers (M4 on the west-facing
# edge, M5 on the north-facing one) each pin keeps a pocket of the layer's wide-metal spacing, since a pin
# that touches an obstruction is a short to the router. M1 keeps its old obstruction, because the cells of the
# row on the north edge have their own supply pins across that edge, and no signal is routed on M1.
proc edge_pockets {layer} {
  set margin [$layer getSpacing 10000 10000]
  set west {}
  set north {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box xMax] == $::notch_west && [$box yMax] <= $::notch_north} {
          lappend west [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        } elseif {[$box yMin] == $::notch_north && [$box xMin] >= $::notch_west} {
          lappend north [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
      }
    }
  }
  list $margin [lsort -integer -index 0 $west] [lsort -integer -index 0 $north]
}

# Spans of an edge from low to high that lie between the pockets
proc between {low high pockets} {
  set spans {}
  set from $low
  foreach pocket $pockets {
    lassign $pocket start end
    if {$start > $from} {
      lappend spans [list $from [expr {min($start, $high)}]]
    }
    set from [expr {max($from, $end)}]
  }
  if {$from < $high} {
    lappend spans [list $from $high]
  }
  return $spans
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == $notch_east && [$box yMin] == $notch_south && [$box xMin] > $notch_west
      && [$box yMax] < $notch_north && [[$box getTechLayer] getName] ne "M1"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set obstructions 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || ![regexp {^M[2-9]$} [$layer getName]]} {
    continue
  }
  lassign [edge_pockets $layer] margin west north
  if {[llength $west] && [llength $north]} {
    error "eco: pins on both inner edges on [$layer getName]"
  }
  set boxes {}
  if {[llength $west]} {
    lappend boxes [list [expr {$notch_west + $margin}] $notch_south $notch_east $notch_north]
    foreach span [between $notch_south $notch_north $west] {
      lappend boxes [list $notch_west [lindex $span 0] [expr {$notch_west + $margin}] [lindex $span 1]]
    }
  } elseif {[llength $north]} {
    lappend boxes [list $notch_west $notch_south $notch_east [expr {$notch_north - $margin}]]
    foreach span [between $notch_west $notch_east $north] {
      lappend boxes [list [lindex $span 0] [expr {$notch_north - $margin}] [lindex $span 1] $notch_north]
    }
  } else {
    lappend boxes $notch
  }
  foreach box $boxes {
    odb::dbObstruction_create $block $layer {*}$box
    incr obstructions
  }
}
puts "eco: $obstructions obstructions on M2 to M9"

# SUPPLY WIRES
# Rails and straps that reach into the band are cut back on the side that keeps the longer part, by what they
# need to the new obstructions: the wide-metal spacing from M4 up, and a track pitch on M1 to M3, which clears
# the end-of-line keep-out. Both are more than the clearance. What is then narrower than its layer's width is
# removed.
proc setback {layer} {
  expr {max([layer_clearance $layer], [$layer getSpacing 10000 10000], [$layer getPitch])}
}

proc trimmed_box {box} {
  set layer [$box getTechLayer]
  set margin [setback $layer]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set west [list $x0 $y0 [expr {min($x1, $::notch_west - $margin)}] $y1]
  set north [list $x0 [expr {max($y0, $::notch_north + $margin)}] $x1 $y1]
  set kept {}
  set kept_area 0
  foreach candidate [list $west $north] {
    lassign $candidate a b c d
    set width [$layer getWidth]
    if {$c - $a >= $width && $d - $b >= $width && ($c - $a) * ($d - $b) > $kept_area} {
      set kept $candidate
      set kept_area [expr {($c - $a) * ($d - $b)}]
    }
  }
  return $kept
}

# A rail's via array is cut back by whole cuts from its east end.
proc trimmed_via {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL" || ![$via hasParams]} {
    return {}
  }
  set params [$via getViaParams]
  set columns [$params getNumCutCols]
  set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set west [$box xMin]
  set east [$box xMax]
  set limit $::notch_west
  foreach layer [list [$params getBottomLayer] [$params getTopLayer]] {
    set limit [expr {min($limit, $::notch_west - [setback $layer])}]
  }
  set limit [expr {min($limit, $::notch_west - [layer_clearance [$params getCutLayer]])}]
  set cut 0
  while {$east - $cut * $pitch > $limit} {
    incr cut
  }
  if {$cut >= $columns || [$params getNumCutRows] != 1} {
    return {}
  }
  set name "[$via getName]_eco$cut"
  set trimmed [$::block findVia $name]
  if {$trimmed eq "NULL"} {
    set trimmed [odb::dbVia_create $::block $name]
    $params setNumCutCols [expr {$columns - $cut}]
    $trimmed setViaParams $params
  }
  lassign [$box getViaXY] x y
  return [list $trimmed [expr {$x - $cut * $pitch / 2}] $y]
}

proc via_in_band {box} {
  foreach part [$box getViaBoxes] {
    if {[in_band [$part getTechLayer] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]} {
      return 1
    }
  }
  return 0
}

set trimmed_wires 0
set removed_wires 0
set trimmed_vias 0
set removed_vias 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set type [$box getWireShapeType]
      if {[$box isVia]} {
        if {![via_in_band $box]} {
          continue
        }
        set replacement [trimmed_via $box]
        odb::dbSBox_destroy $box
        if {$replacement eq ""} {
          incr removed_vias
        } else {
          lassign $replacement via x y
          odb::dbSBox_create $swire $via $x $y $type
          incr trimmed_vias
        }
        continue
      }
      set layer [$box getTechLayer]
      if {![in_band $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
      }
      set kept [trimmed_box $box]
      set direction [$box getDir]
      odb::dbSBox_destroy $box
      if {$kept eq ""} {
        incr removed_wires
      } else {
        odb::dbSBox_create $swire $layer {*}$kept $type
        incr trimmed_wires
      }
    }
  }
}
puts "eco: supply wires $trimmed_wires trimmed, $removed_wires removed; vias $trimmed_vias trimmed, $removed_vias removed"

# SIGNAL NETS IN THE BAND
# The part of a wire that lies in the band counts as the pin when a pin shape of its own net on its layer holds
# it. The band part is the wire cut to the notch grown by the clearance.
proc in_pin {net layer x0 y0 x1 y1} {
  set margin [layer_clearance $layer]
  set x0 [expr {max($x0, $::notch_west - $margin)}]
  set y1 [expr {min($y1, $::notch_north + $margin)}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && $x0 >= [$box xMin] && $y0 >= [$box yMin] && $x1 <= [$box xMax]
            && $y1 <= [$box yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc band_nets {} {
  set found_nets {}
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set found ""
    while {$found eq "" && [$shapes next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
        set kind via
      } else {
        set layers [list [$shape getTechLayer]]
        set kind wire
      }
      foreach layer $layers {
        if {[in_band $layer {*}$box] && ![in_pin $net $layer {*}$box]} {
          set found [list $net [$layer getName] $kind {*}$box]
        }
      }
    }
    if {$found ne ""} {
      lappend found_nets $found
    }
  }
  return $found_nets
}

proc band_supply {} {
  set count 0
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          incr count [via_in_band $box]
        } elseif {[in_band [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          incr count
        }
      }
    }
  }
  return $count
}

set crossing {}
set file [open $reports/eco_nets.txt w]
foreach found [band_nets] {
  lappend crossing [lindex $found 0]
  puts $file "[[lindex $found 0] getName] [lrange $found 1 end]"
}
close $file
puts "eco: [llength $crossing] signal nets in the band"

# REROUTE
# The nets lose their wires inside an incremental global route, so that only they get new guides, and the
# router then takes them up with the rest of the routing in place.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
foreach net $crossing {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7

# CHECKS
set faults 0
set left [band_nets]
foreach found $left {
  puts "eco: [[lindex $found 0] getName] still has [lrange $found 1 end] in the band"
}
set supply_left [band_supply]
puts "check: [llength $left] signal nets and $supply_left supply shapes in the band"
incr faults [expr {[llength $left] + $supply_left}]
drt::check_drc -output_file $reports/eco_drc.rpt
set file [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "check: $violations routing violations"
incr faults $violations
incr faults [check_antennas -report_file $reports/eco_antenna.rpt]
incr faults [check_legal $reports/eco_legal.rpt]
incr faults [check_supplies]

# DATABASE
write_db $build/final.odb
write_def $build/final.def
if {$faults} {
  error "eco: $faults faults"
}
