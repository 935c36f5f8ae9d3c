foreach lef $::env(PINS_LEF) {
  read_lef $lef
}
read_def $::env(PINS_DEF)

# TILE PINS AS PLACED
set block [ord::get_db_block]
set file [open $::env(PINS_OUT) w]
puts $file "units\t[$block getDefUnits]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxu_tile"} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  puts $file [join [list tile $name [$inst getOrient] $x $y] \t]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![llength [$mterm getMPins]]} {
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set box [$iterm getBBox]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $file [join [list pin $name [$mterm getName] [join [lsort -unique $layers] ,] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net_name] \t]
  }
}
close $file
