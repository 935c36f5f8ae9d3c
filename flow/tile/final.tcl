source flow/common/read_corners.tcl
source flow/common/checks.tcl
set build $::env(TILE_BUILD)
file mkdir $build/reports

read_db $build/5_route.odb

# FILL
# Plain fillers only: decap cells carry M1 obstructions that can break spacing to wires placed before them.
# Each gap takes the filler of its neighbours' threshold, so all three flavors are offered.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect

# CHECKS
set faults 0
incr faults [check_legal $build/reports/6_final_legal.rpt]
incr faults [check_supplies]

# DATABASE
report_design_area
write_db $build/6_final.odb
write_def $build/6_final.def
write_db $build/final.odb
write_def $build/final.def
if {$faults} {
  error "final: $faults faults"
}
