foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_CELL)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# The model takes no credit for a common clock path, so neither does the routed block here.
set sta_crpr_enabled 0

# WORST PATHS OF EVERY PORT
# Each transition at each port is its own query, since the report does not name the transition.
set report $::env(HANDOFF_REPORT)
file delete $report
proc mark {report text} {
  set file [open $report a]
  puts $file $text
  close $file
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# A session can take every n-th port from a first one (HANDOFF_SHARD "first n"), to share the ports out.
lassign $::env(HANDOFF_SHARD) first step
set index -1
foreach port [get_ports *] {
  incr index
  if {$index % $step != $first} {
    continue
  }
  set name [get_full_name $port]
  set direction [get_property $port direction]
  mark $report "#port $name $direction"
  if {$name in $clock_ports} {
    continue
  }
  if {$direction eq "input"} {
    foreach transition {rise fall} {
      mark $report "#query $name $transition"
      report_checks -${transition}_from $port -path_delay min_max -format json \
        -group_path_count 100 -endpoint_path_count 1 >> $report
    }
  } elseif {$direction eq "output"} {
    mark $report "#load $name [sta::port_ext_pin_cap $port max] [sta::port_ext_wire_cap $port max]"
    foreach transition {rise fall} {
      mark $report "#query $name $transition"
      report_checks -${transition}_to $port -path_delay min_max -format json \
        -group_path_count 100 -endpoint_path_count 4 >> $report
    }
  }
}
mark $report "#done"
