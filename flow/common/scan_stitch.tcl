# SCAN CHAIN STITCHING
# Chains are stitched by location after a first global placement. The flops of one clock are cut into
# equal bands from north to south, and each band is walked west to east in strips of alternating direction.
# SDFH has only QN, so every flop inverts the shifted data.

proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

proc scan_stitch {clock_port chains {strip_width 5.0}} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $strip_width]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [scan_clock_root $inst] eq $clock_port} {
      lassign [scan_center $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [llength $flops]
  if {$count < [llength $chains]} {
    error "scan_stitch: $count scan flops on $clock_port for [llength $chains] chains"
  }

  # Chains in the order of their input pins from north to south
  set ordered {}
  foreach chain $chains {
    lassign $chain in_name out_name
    set box [[lindex [[scan_port_net $block $in_name] getBPins] 0] getBBox]
    lappend ordered [list $in_name $out_name [$box yMax]]
  }
  set ordered [lsort -real -decreasing -index 2 $ordered]
  set flops [lsort -integer -decreasing -index 2 $flops]

  set first 0
  set index 0
  foreach chain $ordered {
    lassign $chain in_name out_name
    incr index
    set last [expr {$count * $index / [llength $ordered]}]
    set band [lrange $flops $first [expr {$last - 1}]]
    set first $last

    # Serpentine walk over strips
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      set column [expr {$x / $strip}]
      set along [expr {$column % 2 ? $y : -$y}]
      lappend keyed [list $inst $column $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    set in_bterm [scan_port_net $block $in_name]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $in_name]
      $in_bterm connect $net
    }
    foreach entry $keyed {
      set inst [lindex $entry 0]
      set scan_in [$inst findITerm SI]
      if {[$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
      }
      $scan_in connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $net
      }
    }

    # Output port, freed from its tie cell
    set out_bterm [scan_port_net $block $out_name]
    set old [$out_bterm getNet]
    if {$old ne "NULL"} {
      $out_bterm disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
          if {[llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $driver
          }
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      } elseif {[$old getName] eq $out_name} {
        # Synthesis may have merged other constants onto the port's tie net. Kept under the port's name,
        # that net would read as a second driver of the port in a written netlist.
        $old rename "[string map {[ _ ] {}} $out_name]_constant"
      }
    }
    $out_bterm connect $net
    if {[scan_trace $in_name $out_name] != [llength $keyed]} {
      error "scan_stitch: $in_name does not reach $out_name through its [llength $keyed] flops"
    }
    puts "scan_stitch: $in_name to $out_name through [llength $keyed] flops"
  }
}

# Scan input pin reached from a net, also behind buffers and inverters that repair put in.
proc scan_next {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth < 12} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set found [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc scan_trace {in_name out_name} {
  set block [ord::get_db_block]
  set out_net [[scan_port_net $block $out_name] getNet]
  set net [[scan_port_net $block $in_name] getNet]
  set length 0
  while {$net ne "NULL" && $net ne $out_net} {
    set scan_in [scan_next $net]
    if {$scan_in eq ""} {
      break
    }
    incr length
    set net [[[$scan_in getInst] findITerm QN] getNet]
  }
  if {$net eq "NULL" || ![scan_reaches $net $out_net]} {
    error "scan_trace: the chain from $in_name breaks after $length flops"
  }
  return $length
}

# Whether a net is the output port's net, or drives it through buffers and inverters.
proc scan_reaches {net out_net {depth 0}} {
  if {$net eq $out_net} {
    return 1
  }
  if {$depth >= 12} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      if {[scan_reaches [[$inst findITerm Y] getNet] $out_net [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}
