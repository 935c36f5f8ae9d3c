read_db $::env(HANDOFF_DB)

# Fillers and taps have no signal pins, so the netlist leaves them out.
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(HANDOFF_NETLIST)
