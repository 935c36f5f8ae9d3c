source flow/common/read_corners.tcl
set build $::env(TILE_BUILD)
set corner $::env(PNR_CORNERS)
set views $build/views
file mkdir $views

read_db $build/6_final.odb

# CONSTRAINTS
# The driving cells are left out: the model would count the clock port's driver into every arc, and the
# top gives each port its own driver anyway.
set file [open $::env(TILE_SDC)]
set lines {}
foreach line [split [read $file] \n] {
  if {![string match "set_driving_cell *" $line]} {
    lappend lines $line
  }
}
close $file
set sdc $views/mxu_tile_$corner.sdc
set file [open $sdc w]
puts $file [join $lines \n]
close $file
set ::clock_tree_built 1
read_sdc $sdc

# PARASITICS
# Cut resistances of the platform's RC settings (ohms a cut); the technology LEF gives none, and
# extraction would otherwise take every via as a short.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/mxu_tile_$corner.spef
read_spef $views/mxu_tile_$corner.spef

# TIMING MODEL
write_timing_model -library_name mxu_tile_$corner -cell_name mxu_tile $views/mxu_tile_$corner.lib

# NETLIST
# Fillers and taps have no pins to connect, so the netlist leaves them out.
if {$corner eq "SS"} {
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/mxu_tile.v
}
