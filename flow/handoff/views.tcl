source flow/common/read_corners.tcl
set corner $::env(PNR_CORNERS)

read_db $::env(HANDOFF_DB)

# CONSTRAINTS
# The model must not count the clock port's driver into its arcs, so the driving cells are left out.
set file [open $::env(HANDOFF_SDC)]
set lines {}
foreach line [split [read $file] \n] {
  if {![string match "set_driving_cell *" $line]} {
    lappend lines $line
  }
}
close $file
set sdc $::env(HANDOFF_WORK)/[file rootname [file tail $::env(HANDOFF_SDC)]]_$corner.sdc
set file [open $sdc w]
puts $file [join $lines \n]
close $file
set ::clock_tree_built 1
read_sdc $sdc

# PARASITICS
read_spef $::env(HANDOFF_SPEF)

# TIMING MODEL
# The models are held to the routed block as the sign-off's timer sees it. The hooks set how the layout tool
# times the inputs of a gate that carry one signal, so that it counts them as that timer does.
if {[info exists ::env(VIEW_HOOKS)]} {
  source $::env(VIEW_HOOKS)
  view_timing_settings
}
write_timing_model -library_name $::env(HANDOFF_CELL)_$corner -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_LIBERTY)
