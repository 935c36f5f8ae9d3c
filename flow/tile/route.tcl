source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/tile/latency.tcl
source flow/tile/reports.tcl
set build $::env(TILE_BUILD)
file mkdir $build/reports

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc_strict $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(PNR_DONT_USE)

# GLOBAL ROUTE
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $build/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_slack_table global_route

# REPAIRS ON GLOBAL ROUTES
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -congestion_report_file $build/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_slack_table global_route_repaired

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $build/reports/5_route_drc.rpt
set file [open $build/reports/5_route_drc.rpt]
set faults [regexp -all -line {^violation type} [read $file]]
close $file
puts "check: $faults routing violations"

# CHECKS
# ASAP7 has no antenna rules, so the check is expected to find nothing.
incr faults [check_antennas -report_file $build/reports/5_route_antenna.rpt]
incr faults [check_legal $build/reports/5_route_legal.rpt]

# The database is written ahead of extraction, which drops the router's patches.
write_db $build/5_route.odb
write_def $build/5_route.def

# REPORTS
# Cut resistances of the platform's RC settings (ohms a cut); the technology LEF gives none, and
# extraction would otherwise take every via as a short.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_design_area
report_slack_table route
incr faults [clock_window SS 220 300 80 $build/reports/5_route_latency.rpt]
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/5_route_hold.rpt
if {$faults} {
  error "routing: $faults faults"
}
