source checks/timing_design.tcl

set flat [expr {$::env(TIMING_VIEW) eq "flat"}]
set file [open $::env(TIMING_OUT) w]

# CLOCK REFERENCE
# The model view names the register that its port budgets count from, so that the flat view can take the
# same one in place of its own mean arrival, which takes in the tiles' registers.
if {!$flat} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "no reference register for $name"
    }
    puts $file [join [list reference $name [get_full_name [lindex $words [expr {$at + 1}]]]] \t]
  }
}

# BOUNDARY PATHS
# A path into a tile is keyed by the tile's input pin, where the model's check sits. A path out of a tile is
# keyed by the output pin and its endpoint in the top, and one that ends in another tile is left to that
# tile's input pin, so that no hop is counted twice. Paths to and from the block's ports are kept.
set pins 0
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set name [get_full_name $pin]
    if {$name eq "$tile/clk"} {
      continue
    }
    incr pins
    foreach {check delay} {setup max hold min} {
      if {[get_property $pin direction] eq "input"} {
        if {$flat} {
          set ends [find_timing_paths -through $pin -path_delay $delay]
        } else {
          set ends [find_timing_paths -to $pin -path_delay $delay]
        }
        foreach end $ends {
          puts $file [join [list path $check $name [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] [get_property $end slack]] \t]
        }
        continue
      }
      set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 10000 -endpoint_path_count 1]
      foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[regexp {^u_tile_\d+_\d+/} $endpoint]} {
          continue
        }
        puts $file [join [list path $check "$name>$endpoint" [get_full_name [get_property $end startpoint]] \
          $endpoint [get_property $end slack]] \t]
      }
    }
  }
}

# PATHS INSIDE EACH TILE
# Paths are searched from and to the tile's own cells, so that a hop into the tile cannot hide a worse
# path inside it. Only the flat view sees inside the tiles.
if {$flat} {
  foreach tile $tiles {
    set cells [get_cells $tile/*]
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach end [find_timing_paths -from $cells -to $cells -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        error "no timed $check path starts and ends in $tile"
      }
      puts $file [join [list inside $check $tile [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]] [get_property $worst slack]] \t]
    }
  }
}
puts $file "pins\t$pins"
foreach name $unannotated {
  puts $file "unannotated\t$name"
}
close $file
puts "flat_timing: $::env(TIMING_VIEW) view, $pins tile pins searched"
