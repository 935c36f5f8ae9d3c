foreach lef $::env(NETLIST_LEF) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Fill, decap and tap cells carry no logic and only slow the simulation.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
