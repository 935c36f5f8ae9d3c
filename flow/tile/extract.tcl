# Parasitics of the routed tile for its hand-off views, extracted in OpenROAD from the final DEF, as the
# sign-off extracts them, so that the timing models and flat timing of the hierarchy read the same wires.
# The layout tool's own extraction gave the tile 10.6% more capacitance, and its models a boundary path up
# to 12.7 ps slower than flat timing (run record "Tile views from the sign-off extraction").
foreach lef $::env(EXTRACT_LEF) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances of the platform's RC settings (ohms a cut); the technology LEF gives none, and
# extraction would otherwise take every via as a short.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
# The rules file holds one model.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
