source flow/common/read_libraries.tcl
source flow/common/scan_stitch.tcl
source flow/common/checks.tcl
set build $::env(TILE_BUILD)
set mode [expr {[info exists ::env(TILE_PLACE_MODE)] ? $::env(TILE_PLACE_MODE) : "full"}]
set name [expr {$mode eq "full" ? "3_place" : "3_global"}]
file mkdir $build/reports

read_db $build/2_floorplan.odb
read_sdc_strict $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# SETTINGS
set density 0.68
set_dont_use $::env(PNR_DONT_USE)

# FIRST GLOBAL PLACEMENT
global_placement -skip_io -density $density -random_seed $::env(TILE_SEED)

# SCAN CHAINS
scan_stitch clk {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
  {scan_in[2] scan_out[2]}
  {scan_in[3] scan_out[3]}
}

# PORT BUFFERS
# Sign-off wants a buffer at every port. They add no logic to the hop, which stays one register and the hold mux.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $density -random_seed $::env(TILE_SEED)
estimate_parasitics -placement

# REPAIRS
# The scan enable is held by case analysis, so repair_design buffers it only with -case_ports.
if {$mode eq "full"} {
  # The output buffers drive the channel, so their slew is held here to keep the next tile's input edge sharp.
  set_max_transition 80 [all_outputs]
  repair_design -case_ports
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup
}
detailed_placement
estimate_parasitics -placement

# CHECKS
set faults 0
incr faults [check_legal $build/reports/${name}_legal.rpt]
incr faults [check_supplies]
incr faults [check_unconstrained $build/reports/${name}_unconstrained.rpt]
foreach chain {0 1 2 3} {
  puts "check: chain $chain holds [scan_trace scan_in\[$chain\] scan_out\[$chain\]] flops"
}

# REPORTS
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/${name}_setup.rpt
report_design_area > $build/reports/${name}_area.rpt
report_worst_slack -max -digits 1 >> $build/reports/${name}_area.rpt
report_tns -max -digits 1 >> $build/reports/${name}_area.rpt
write_db $build/$name.odb
write_def $build/$name.def
if {$faults} {
  error "placement: $faults faults"
}
