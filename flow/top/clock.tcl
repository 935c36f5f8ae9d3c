# TILE CLOCK LATENCY
# The tile's timing model gives the delay from its clock pin to its first and last register as the min and max
# clock tree paths, indexed by the slew at the pin.
proc tile_tree_delays {liberty slew} {
  if {![info exists ::liberty_text($liberty)]} {
    set file [open $liberty]
    set ::liberty_text($liberty) [read $file]
    close $file
  }
  set text $::liberty_text($liberty)
  set delays {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $side]
    if {![regexp $pattern $text -> template values]} {
      error "no $side clock tree path in $liberty"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      error "no index for $template in $liberty"
    }
    set index [split $index ,]
    set values [split $values ,]
    set i 0
    while {$i < [llength $index] - 2 && $slew > [lindex $index [expr {$i + 1}]]} {
      incr i
    }
    lassign [lrange $index $i [expr {$i + 1}]] low high
    lassign [lrange $values $i [expr {$i + 1}]] at_low at_high
    lappend delays [expr {$at_low + ($slew - $low) / ($high - $low) * ($at_high - $at_low)}]
  }
  return $delays
}

proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc pin_rise_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene $pin}
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising slew at [get_full_name $pin]"
  }
  return $late
}

# Each tile pin as {name early late first last}, the last two being its earliest and latest register.
proc tile_arrivals {scene liberty} {
  set found {}
  foreach pin [get_pins u_tile_*/clk] {
    lassign [pin_arrival $pin $scene] early late
    lassign [tile_tree_delays $liberty [pin_rise_slew $pin $scene]] inner_min inner_max
    lappend found [list [get_full_name $pin] $early $late [expr {$early + $inner_min}] [expr {$late + $inner_max}]]
  }
  return $found
}

proc mean_tile_registers {scene liberty} {
  set total 0.0
  set arrivals [tile_arrivals $scene $liberty]
  foreach entry $arrivals {
    lassign $entry name early late first last
    set total [expr {$total + ($first + $last) / 2.0}]
  }
  expr {$total / [llength $arrivals]}
}

# Top registers of clk, macros left out, as {early late} pairs.
proc top_register_arrivals {scene} {
  set found {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend found [pin_arrival $pin $scene]
    }
  }
  return $found
}

# INSERTION DELAY AND SKEW
# Tile pins, the tiles' registers behind them, the top's registers and the whole block, each as the spread of
# nominal arrivals (midway between early and late) and as the derated window from the earliest early to the
# latest late arrival. Returns the block's latest derated arrival and its nominal skew.
proc report_clock_tree {scene liberty report} {
  set file [open $report w]
  foreach group {pins tiles top} {
    foreach bound {low high nominal_low nominal_high} {
      set range($group,$bound) [expr {[string match *low $bound] ? inf : -inf}]
    }
  }
  proc widen {group low high nominal_low nominal_high} {
    upvar range range
    set range($group,low) [expr {min($range($group,low), $low)}]
    set range($group,high) [expr {max($range($group,high), $high)}]
    set range($group,nominal_low) [expr {min($range($group,nominal_low), $nominal_low)}]
    set range($group,nominal_high) [expr {max($range($group,nominal_high), $nominal_high)}]
  }

  foreach entry [tile_arrivals $scene $liberty] {
    lassign $entry name early late first last
    set middle [expr {($early + $late) / 2.0}]
    set inner_min [expr {$first - $early}]
    set inner_max [expr {$last - $late}]
    puts $file [format "%-20s pin %7.1f %7.1f   registers %7.1f %7.1f" $name $early $late $first $last]
    widen pins $early $late $middle $middle
    widen tiles $first $last [expr {$middle + $inner_min}] [expr {$middle + $inner_max}]
  }
  set total 0.0
  set arrivals [top_register_arrivals $scene]
  foreach pair $arrivals {
    lassign $pair early late
    set middle [expr {($early + $late) / 2.0}]
    widen top $early $late $middle $middle
    set total [expr {$total + $middle}]
  }
  foreach bound {low nominal_low} {
    set range(block,$bound) [expr {min($range(tiles,$bound), $range(top,$bound))}]
  }
  foreach bound {high nominal_high} {
    set range(block,$bound) [expr {max($range(tiles,$bound), $range(top,$bound))}]
  }

  set lines {}
  foreach {group label} [list pins "tile pins" tiles "tile registers" top "[llength $arrivals] top registers" block "block"] {
    lappend lines [format "clock %s: %-18s nominal %6.1f to %6.1f ps, skew %5.1f ps; derated %6.1f to %6.1f ps, skew %5.1f ps" \
      $scene $label $range($group,nominal_low) $range($group,nominal_high) \
      [expr {$range($group,nominal_high) - $range($group,nominal_low)}] \
      $range($group,low) $range($group,high) [expr {$range($group,high) - $range($group,low)}]]
  }
  lappend lines [format "clock %s: mean of the tile registers %.1f ps, of the top registers %.1f ps" $scene \
    [mean_tile_registers $scene $liberty] [expr {$total / [llength $arrivals]}]]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
  list $range(block,high) [expr {$range(block,nominal_high) - $range(block,nominal_low)}]
}

# Every sink of the block, tile registers included, must see the clock within 590 ps of the port, derated,
# and all of them within 100 ps of each other. The skew is taken from nominal arrivals, since the derates
# would also widen the spread by a tenth of the latency that every path shares up to the port.
proc check_clock_tree {scene liberty report} {
  lassign [report_clock_tree $scene $liberty $report] latest skew
  set faults [expr {($latest > 590.0) + ($skew > 100.0)}]
  if {$faults} {
    puts [format "check: clock %s latest %.1f ps (limit 590), nominal skew %.1f ps (limit 100)" $scene $latest $skew]
  }
  return $faults
}

# TRUNK NETS
# The clock port's net and the nets of the buffers placed in the crossings, which run on M6 and M7 at double
# width and spacing. Sessions after the tree give them their rule and layers again, since estimates take both
# from the commands rather than the database. A hook may hold nets to layers; without one this does nothing.
if {[info commands hold_net_layers] eq ""} {
  proc hold_net_layers {layers nets} {}
}

proc trunk_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk] getNet]]
  foreach inst [$block getInsts] {
    if {[string match clk_tree_* [$inst getName]] || [$inst getName] eq "clk_core_centre"} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

proc route_trunks {} {
  foreach net [trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    hold_net_layers M6-M7 [get_nets [$net getName]]
  }
}
