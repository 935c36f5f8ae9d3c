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
# Extracted by OpenROAD from the final DEF (flow/tile/extract.tcl), one file for every corner, since the
# extraction rules hold one model.
read_spef $views/mxu_tile.spef

# TIMING MODEL
write_timing_model -library_name mxu_tile_$corner -cell_name mxu_tile $views/mxu_tile_$corner.lib

# NETLIST
# Fillers and taps have no pins to connect, so the netlist leaves them out.
if {$corner eq "SS"} {
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/mxu_tile.v
}
