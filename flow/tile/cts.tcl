source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/tile/latency.tcl
source flow/tile/reports.tcl
set build $::env(TILE_BUILD)
file mkdir $build/reports

read_db $build/3_place.odb
read_sdc_strict $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4 and M5 (19 ohm/um on M5).
set_wire_rc -clock -layer M5

# CLOCK TREE
set ::cts_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L {*}$::cts_options
estimate_parasitics -placement
clock_window SS 0 1000 1000 $build/reports/4_cts_tree.rpt

# ROOT DELAY
# The balanced tree alone reaches the registers well before the window of the tile's clock pin. Buffers are
# chained between the pin and the root until the mean arrival at SS is nearest the target, and the last
# one is then sized to trim the rest. The target sits 5 ps below the middle of the window because the
# top's clock slew at the tile pin is slower than this level's driver and adds a few ps in place.
set target 255.0
set block [ord::get_db_block]
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
set chain {}
set mean [mean_clock_latency SS]
set step 25.0
while {$mean + $step / 2 < $target && [llength $chain] < 12} {
  set last $mean
  set net [get_nets -of_objects [get_ports clk]]
  set stage [llength $chain]
  lappend chain [insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name clk_delay_$stage -net_name clk_delay_$stage]
  estimate_parasitics -placement
  set mean [mean_clock_latency SS]
  set step [expr {$mean - $last}]
}
if {[llength $chain]} {
  set trimmed [lindex $chain end]
  set best BUFx4_ASAP7_75t_L
  set miss [expr {abs($mean - $target)}]
  foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx6f_ASAP7_75t_L} {
    replace_cell $trimmed $cell
    estimate_parasitics -placement
    set trial [mean_clock_latency SS]
    if {abs($trial - $target) < $miss} {
      set best $cell
      set miss [expr {abs($trial - $target)}]
    }
  }
  replace_cell $trimmed $best
  estimate_parasitics -placement
  set_dont_touch $chain
  puts "cts: last root delay buffer is $best"
}
puts [format "cts: %d root delay buffers, mean latency %.1f ps at SS" [llength $chain] [mean_clock_latency SS]]
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean arrival at the registers, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc_strict $::env(TILE_SDC)
estimate_parasitics -placement

# REPAIRS
# Hold on the hop inputs is mended here, on the capturing side, since their minimum input delay is 0.
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
estimate_parasitics -placement

# CHECKS
set faults 0
incr faults [check_legal $build/reports/4_cts_legal.rpt]
incr faults [check_unconstrained $build/reports/4_cts_unconstrained.rpt]
incr faults [clock_window SS 220 300 80 $build/reports/4_cts_latency.rpt]

# REPORTS
report_design_area
report_slack_table cts
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/4_cts_hold.rpt
write_db $build/4_cts.odb
write_def $build/4_cts.def
if {$faults} {
  error "clock tree: $faults faults"
}
