source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/tile/reports.tcl
source flow/top/clock.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(PNR_DONT_USE)
set block [ord::get_db_block]
set tile_liberty [dict create SS $::env(TILE_LIBERTY) FF $::env(TILE_LIBERTY_FF)]
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# LAYERS
# Signals stay on M2 to M7, since M8 and M9 carry the supply alone. The trunks keep to M6 and M7.
set_routing_layers -signal M2-M7 -clock M4-M7
route_trunks

# HOPS
# A net that only joins two tile pins crosses a channel, and is held to the layer of its pins (M4 west to
# east, M5 north to south), so that it runs straight between the matched pins.
set hops {M4 {} M5 {}}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
    continue
  }
  set layers {}
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set layers {}
      break
    }
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {[llength $layers] == 1 && [dict exists $hops $layers]} {
    dict lappend hops $layers [$net getName]
  }
}
dict for {layer nets} $hops {
  if {[llength $nets]} {
    hold_net_layers $layer [get_nets $nets]
  }
  puts "route: [llength $nets] hops on $layer"
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_slack_table global_route

# REPAIRS ON GLOBAL ROUTES
# Nets that cross the array run far between the strips, and their slew is held 20 % inside the limit, since
# extraction reads the long wires slower than the global routes do. The repair passes over nets that case
# analysis holds constant, so the scan enable tree, which runs to every tile, is mended with the mode's
# constants lifted, and the constraints are then read again.
proc repair_limits {margin} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $margin -cap_margin $margin
  read_sdc_strict $::env(TOP_SDC)
}
repair_limits 20
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_slack_table global_route_repaired

# DETAILED ROUTE
set route_args {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route {*}$route_args

# REPAIRS ON EXTRACTED WIRES
# Hold is mended once more on extracted wires, where the fast corner reads a few picoseconds worse than on
# global routes, and the router then takes up the touched nets.
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$extract_args
write_spef $build/5_route_first.spef
read_spef $build/5_route_first.spef
report_slack_table detailed_route
global_route -start_incremental
repair_limits 10
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route {*}$route_args
drt::check_drc -output_file $reports/5_route_drc.rpt
set file [open $reports/5_route_drc.rpt]
set faults [regexp -all -line {^violation type} [read $file]]
close $file
puts "check: $faults routing violations"

# CHECKS
incr faults [check_antennas -report_file $reports/5_route_antenna.rpt]
incr faults [check_legal $reports/5_route_legal.rpt]

# The database is written ahead of extraction, which drops the router's patches.
write_db $build/5_route.odb
write_def $build/5_route.def

# REPORTS
extract_parasitics {*}$extract_args
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_design_area
report_slack_table route
foreach scene {SS FF} {
  incr faults [check_clock_tree $scene [dict get $tile_liberty $scene] $reports/5_route_clock_$scene.rpt]
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_route_hold.rpt
if {$faults} {
  error "routing: $faults faults"
}
