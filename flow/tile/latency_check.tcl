source flow/common/read_corners.tcl
source flow/tile/latency.tcl
set build $::env(TILE_BUILD)
file mkdir $build/reports

read_db $::env(TILE_LATENCY_DB)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/reports/latency.spef
read_spef $build/reports/latency.spef

# Window and spread of the tile's clock pin, derates included
set faults [clock_window SS 220 300 80 $build/reports/latency.rpt]
if {$faults} {
  error "latency: $faults faults"
}
