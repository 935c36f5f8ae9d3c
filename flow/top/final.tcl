source flow/common/read_corners.tcl
source flow/common/checks.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/5_route.odb

# CROSSINGS
# The blockages inside the array only kept placement out of the crossings' spare rows, which are now filled
# like all others. The notch keeps its blockage.
set block [ord::get_db_block]
set array {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$array eq ""} {
      set array [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $array west south east north
    set array [list [expr {min($west, [$box xMin])}] [expr {min($south, [$box yMin])}] \
      [expr {max($east, [$box xMax])}] [expr {max($north, [$box yMax])}]]
  }
}
lassign $array west south east north
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $west && [$box yMin] >= $south && [$box xMax] <= $east && [$box yMax] <= $north} {
    odb::dbBlockage_destroy $blockage
  }
}

# FILL
# Plain fillers in every free row, as the plan asks: decap goes only where the drop map asks for it, and the
# whole run on decap fill read a worst static drop of 1.36% of the supply against 5%, which asks for none.
# Each gap takes the filler of its neighbours' threshold, so all three flavors are offered.
set fillers {}
foreach flavor {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect

# CHECKS
set faults 0
incr faults [check_legal $reports/6_final_legal.rpt]
incr faults [check_supplies]
# The fill must keep its spacing to the wires that were routed before it.
drt::check_drc -output_file $reports/6_final_drc.rpt
set file [open $reports/6_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "check: $violations routing violations after fill"
incr faults $violations

# DATABASE
report_design_area
write_db $build/6_final.odb
write_def $build/6_final.def
write_db $build/final.odb
write_def $build/final.def

# SUPPLY DROP
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they get the extraction
# rules' values here. The grid is fed at its M9 pins.
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $build/5_route.spef
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner SS -error_file $reports/6_final_ir_$net.rpt
}

if {$faults} {
  error "final: $faults faults"
}
