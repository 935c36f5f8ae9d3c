source flow/common/read_libraries.tcl
source flow/common/scan_stitch.tcl
source flow/common/checks.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/2_floorplan.odb
read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# TILE PIN BUDGETS
# Until the tile has timing views, its edge pins carry the tile's own port budgets as external delays, so that
# placement keeps the edge registers close to the pins they drive. A hop input must arrive within 200 ps of the
# clock, and a tile output is valid 560 ps before the next edge.
set tile_inputs [get_pins {u_tile_*_0/a_in_* u_tile_0_*/b_in_* u_tile_0_*/d_in_* u_tile_3_*/c_in_*}]
set tile_outputs [get_pins {u_tile_3_*/d_out_*}]
set timed_tiles [expr {$::env(TILE_LIBERTY) ne ""}]
if {!$timed_tiles} {
  set period [get_property [get_clocks clk] period]
  suppress_message STA 3442
  set_output_delay -clock clk [expr {$period - 200}] $tile_inputs
  set_input_delay -clock clk [expr {$period - 560}] $tile_outputs
}

# SETTINGS
set density 0.65
set_dont_use $::env(PNR_DONT_USE)

# FIRST GLOBAL PLACEMENT
global_placement -density $density -random_seed $::env(TOP_SEED)

# SCAN CHAINS
scan_stitch clk {
  {scan_in[16] scan_out[16]}
  {scan_in[17] scan_out[17]}
  {scan_in[18] scan_out[18]}
  {scan_in[19] scan_out[19]}
}
scan_stitch ring_clk {
  {scan_in[20] scan_out[20]}
}

# TIMING-DRIVEN PLACEMENT
set port_buffer BUFx4_ASAP7_75t_R
buffer_ports -buffer_cell $port_buffer
global_placement -timing_driven -incremental -density $density -random_seed $::env(TOP_SEED)
estimate_parasitics -placement

# REPAIRS
# -case_ports lets the scan enable, which case analysis holds constant in this mode, get its buffer tree.
repair_design -case_ports

# PORT BUFFERS
# buffer_ports leaves out the inputs held by case analysis and those that only reach tile pins, such as the
# array chains' scan inputs, so every input that drives anything but a single buffer gets one here. The
# repairs below would otherwise take these out again.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match BUF* [lindex $loads 0]])} {
    continue
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name [$bterm getName]_port -net_name [$bterm getName]_buffered]
  set_dont_touch $buffer
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement

# CHECKS
# Without timing views the tile drives the array chains' scan outputs through no arc, so those endpoints
# count as faults only once the views are read.
set faults 0
incr faults [check_legal $reports/3_place_legal.rpt]
incr faults [check_supplies]
set unconstrained [check_unconstrained $reports/3_place_unconstrained.rpt]
if {$timed_tiles} {
  incr faults $unconstrained
}

# REPORTS
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -to $tile_inputs -group_path_count 10 -digits 1 > $reports/3_place_tile_inputs.rpt
report_checks -path_delay max -from $tile_outputs -group_path_count 5 -digits 1 > $reports/3_place_tile_outputs.rpt
report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -group_path_count 5 -digits 1 \
  > $reports/3_place_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 > $reports/3_place_outputs.rpt
report_design_area > $reports/3_place_area.rpt
report_worst_slack -max -digits 1 >> $reports/3_place_area.rpt
report_tns -max -digits 1 >> $reports/3_place_area.rpt
write_db $build/3_place.odb
write_def $build/3_place.def
if {$faults} {
  error "placement: $faults faults"
}
