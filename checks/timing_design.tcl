# LIBRARIES
foreach library $::env(TIMING_LIBERTY) {
  read_liberty $library
}

# NETLISTS
# The flat view links every tile instance to the tile's own netlist, the model view to its timing model.
if {$::env(TIMING_VIEW) eq "flat"} {
  read_verilog $::env(TIMING_TILE_NETLIST)
} else {
  read_liberty $::env(TIMING_TILE_LIBERTY)
}
read_verilog $::env(TIMING_TOP_NETLIST)
link_design mxu

set tiles [lsort [lmap cell [get_cells -filter "ref_name == mxu_tile" *] {get_full_name $cell}]]
foreach tile $tiles {
  if {![regexp {^u_tile_[0-3]_[0-3]$} $tile]} {
    error "unexpected tile instance $tile"
  }
}
if {[llength $tiles] != 16} {
  error "[llength $tiles] tile instances, expected 16"
}

# PARASITICS
if {$::env(TIMING_TOP_SPEF) ne ""} {
  read_spef $::env(TIMING_TOP_SPEF)
}
if {$::env(TIMING_VIEW) eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile $::env(TIMING_TILE_SPEF)
  }
}

# ANNOTATION
# Drivers whose nets reach a load but carry no parasitics, such as a net that the SPEF does not describe.
# Unloaded outputs (adder carries, open tile outputs at the array's edges) are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
