source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/tile/reports.tcl
source flow/top/clock.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/3_place.odb
read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set block [ord::get_db_block]
set tile_liberty [dict create SS $::env(TILE_LIBERTY) FF $::env(TILE_LIBERTY_FF)]
set ::cts_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4 to M7.
set_wire_rc -clock -layer M5

# TILES OFF THE CLOCK
# The tiles leave the clock net while the tree builder works, so that it balances the top's registers alone.
# They are hung on the H-tree below.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxu_tile"} {
    lappend tiles $inst
    [$inst findITerm clk] disconnect
  }
}

# GEOMETRY
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_of {insts} {
  set box [[lindex $insts 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west south east north
  foreach inst $insts {
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set south [expr {min($south, [$box yMin])}]
    set east [expr {max($east, [$box xMax])}]
    set north [expr {max($north, [$box yMax])}]
  }
  list [expr {($west + $east) / 2}] [expr {($south + $north) / 2}]
}

lassign [centre_of $tiles] centre_x centre_y
set array_south inf
set array_north -inf
foreach tile $tiles {
  set box [$tile getBBox]
  set array_south [expr {min($array_south, [$box yMin])}]
  set array_north [expr {max($array_north, [$box yMax])}]
}

# Strip of the top around the array that a cell lies in.
proc strip_of {inst} {
  lassign [box_centre [$inst getBBox]] x y
  if {$y >= $::array_north} {
    return north
  } elseif {$y <= $::array_south} {
    return south
  }
  expr {$x < $::centre_x ? "west" : "east"}
}

# CROSSING BUFFERS
# A tree buffer goes on the row nearest the crossing's centre that has room. The crossing's blockage is then cut
# back to the rows around it, since the placement check fails a fixed cell under a blockage.
proc place_in_crossing {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set reach [ord::microns_to_dbu 5.4]     ;# half a channel, so that a second buffer finds the pieces left
  set best ""
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] || [$area xMin] > $x || $x > [$area xMax]
        || [$area yMin] > $y + $reach || [$area yMax] < $y - $reach || [$area dx] < $width} {
      continue
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]
          || [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]} {
        continue
      }
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
        set found $blockage
      }
    }
  }
  if {$best eq ""} {
    error "no room in a crossing at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  set area [$found getBBox]
  lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] west south east north
  set site [[$best getSite] getWidth]
  set origin [lindex [$best getOrigin] 0]
  set cell_x [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
  set cell_x [expr {max($west, min($cell_x, $east - $width))}]
  set cell_y [[$best getBBox] yMin]
  $inst setOrient [$best getOrient]
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus FIRM

  odb::dbBlockage_destroy $found
  foreach piece [list \
      [list $west $south $east $cell_y] \
      [list $west [expr {$cell_y + $height}] $east $north] \
      [list $west $cell_y $cell_x [expr {$cell_y + $height}]] \
      [list [expr {$cell_x + $width}] $cell_y $east [expr {$cell_y + $height}]]] {
    lassign $piece piece_west piece_south piece_east piece_north
    if {$piece_east > $piece_west && $piece_north > $piece_south} {
      odb::dbBlockage_create $block {*}$piece
    }
  }
}

# The output net must not share the buffer's name, since a parasitics reader takes a node such as NAME:29 of
# that net for a pin of the buffer and leaves the net without wires.
proc clock_buffer {name master input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

# STRIP ROOTS
# The top's registers lie in three strips around the array, up to 600 um from the clock pin, which the tree
# builder spans only with a deep tree. Each strip gets a root of its own at the centre of its sinks, and all
# but the north root are fed over the array from a buffer at the centre crossing.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend sinks [strip_of [$iterm getInst]] $iterm
  }
}
set core_centre [clock_buffer clk_core_centre BUFx16f_ASAP7_75t_L $clock_net]
place_in_crossing $core_centre $centre_x $centre_y
set strips [lsort [dict keys $sinks]]
foreach strip $strips {
  set input [[$core_centre findITerm Y] getNet]
  if {$strip eq "north"} {
    set input $clock_net
  }
  set root [clock_buffer clk_${strip}_root BUFx16f_ASAP7_75t_L $input]
  set net [[$root findITerm Y] getNet]
  set x 0
  set y 0
  foreach iterm [dict get $sinks $strip] {
    $iterm disconnect
    $iterm connect $net
    lassign [box_centre [[$iterm getInst] getBBox]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set count [llength [dict get $sinks $strip]]
  $root setLocation [expr {$x / $count}] [expr {$y / $count}]
  $root setPlacementStatus PLACED
  puts "cts: $strip strip root drives $count sinks"
}
global_connect
detailed_placement

# TOP REGISTER TREES
# Each strip's tree is built as a clock of its own from the strip's root, so that the tree builder balances the
# branches behind clock gates against the rest, which it does not for nets listed by hand. The clocks are
# defined again from the constraints once the trees stand.
set period [get_property [get_clocks clk] period]
delete_clock [get_clocks clk]
foreach strip $strips {
  create_clock -name clk_$strip -period $period [get_pins clk_${strip}_root/Y]
}
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L {*}$::cts_options
foreach strip $strips {
  delete_clock [get_clocks clk_$strip]
}
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# H-TREE
# The port drives the centre crossing, which drives the four quadrant-centre crossings, each of which drives
# its four tiles.
set centre [clock_buffer clk_tree_centre BUFx16f_ASAP7_75t_L $clock_net]
place_in_crossing $centre $centre_x $centre_y
set centre_net [[$centre findITerm Y] getNet]
set quadrants {}
foreach tile $tiles {
  regexp {^u_tile_([0-3])_([0-3])$} [$tile getName] -> row column
  dict lappend quadrants [expr {$row / 2}][expr {$column / 2}] $tile
}
foreach quadrant [lsort [dict keys $quadrants]] {
  set members [dict get $quadrants $quadrant]
  set buffer [clock_buffer clk_tree_$quadrant BUFx12f_ASAP7_75t_L $centre_net]
  place_in_crossing $buffer {*}[centre_of $members]
  set net [[$buffer findITerm Y] getNet]
  foreach tile $members {
    [$tile findITerm clk] connect $net
  }
}
global_connect

# TRUNK WIRES
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
route_trunks
estimate_parasitics -placement

# ROOT DELAY
# Each strip's registers are padded to the mean arrival at the tile registers. Buffers are chained in front of
# the strip's root until its mean at SS is nearest that target, and the last one is then sized to trim the rest.
set target [mean_tile_registers SS [dict get $tile_liberty SS]]
proc strip_mean {strip scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [strip_of [[ord::get_db_block] findInst [get_full_name $cell]]] ne $strip} {
      continue
    }
    lassign [pin_arrival $pin $scene] early late
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  expr {$total / $count}
}
foreach strip $strips {
  set root clk_${strip}_root
  set head [get_pins $root/A]
  set mean [strip_mean $strip SS]
  set step 25.0
  set stage 0
  set last_buffer ""
  while {$mean + $step / 2 < $target && $stage < 20} {
    set last $mean
    lassign [box_centre [[$block findInst $root] getBBox]] x y
    set last_buffer [insert_buffer -load_pins $head -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_${strip}_delay_$stage -net_name clk_${strip}_delayed_$stage]
    set head [get_pins [get_full_name $last_buffer]/A]
    estimate_parasitics -placement
    set mean [strip_mean $strip SS]
    set step [expr {$mean - $last}]
    incr stage
  }
  if {$last_buffer ne ""} {
    set best BUFx4_ASAP7_75t_L
    set miss [expr {abs($mean - $target)}]
    foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_L} {
      replace_cell $last_buffer $cell
      estimate_parasitics -placement
      set trial [strip_mean $strip SS]
      if {abs($trial - $target) < $miss} {
        set best $cell
        set miss [expr {abs($trial - $target)}]
      }
    }
    replace_cell $last_buffer $best
    estimate_parasitics -placement
  }
  puts [format "cts: %s strip, %d delay buffers, registers at %.1f ps against %.1f ps at SS" $strip $stage \
    [strip_mean $strip SS] $target]
}
set_dont_touch [get_cells {clk_tree_* clk_core_centre clk_*_root clk_*_delay_*}]
set_dont_touch [get_nets [lmap net [trunk_nets] {$net getName}]]
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean arrival at the top's registers, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
estimate_parasitics -placement
report_slack_table tree

# REPAIRS
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
estimate_parasitics -placement

# CHECKS
set faults 0
incr faults [check_legal $reports/4_cts_legal.rpt]
incr faults [check_unconstrained $reports/4_cts_unconstrained.rpt]
foreach scene {SS FF} {
  incr faults [check_clock_tree $scene [dict get $tile_liberty $scene] $reports/4_cts_clock_$scene.rpt]
}

# REPORTS
report_design_area
report_slack_table cts
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_cts_hold.rpt
write_db $build/4_cts.odb
write_def $build/4_cts.def
if {$faults} {
  error "clock tree: $faults faults"
}
