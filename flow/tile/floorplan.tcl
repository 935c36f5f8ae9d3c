source flow/common/read_libraries.tcl
source flow/common/scan_swap.tcl
set build $::env(TILE_BUILD)

read_verilog $build/1_synth.v
link_design mxu_tile
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# SCAN FLOPS
scan_swap scan_en

# OUTLINE
# The side is a whole number of 2.16 um steps: 8 rows, 40 sites, and 45 tracks of M4 and M5 all fit it.
set step 2.16
set margin_x 0.216
set margin_y 0.27
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
# The side is the step, below or above the square root, whose core comes nearest the target utilization.
set placed_area [expr {$cell_area * $::env(TILE_GROWTH)}]
set root [expr {sqrt($placed_area / $::env(TILE_UTILIZATION)) + 2 * $margin_y}]
set derived ""
set best 1.0
foreach steps [list [expr {floor($root / $step)}] [expr {ceil($root / $step)}]] {
  set candidate [expr {$steps * $step}]
  set core [expr {($candidate - 2 * $margin_x) * ($candidate - 2 * $margin_y)}]
  set miss [expr {abs($placed_area / $core - $::env(TILE_UTILIZATION))}]
  if {$miss < $best} {
    set best $miss
    set derived $candidate
  }
}
set side $derived
if {$::env(TILE_SIDE) ne ""} {
  set side $::env(TILE_SIDE)
}
if {abs($side / $step - round($side / $step)) > 1e-6} {
  error "tile side $side is not a multiple of $step um"
}
puts [format "floorplan: cell area %.1f um2 with scan, derived side %.2f um, side %.2f um" $cell_area $derived $side]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side $side] \
  -core_area [list $margin_x $margin_y [expr {$side - $margin_x}] [expr {$side - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# POWER GRID
source flow/tile/power.tcl

# PINS
source flow/tile/pins.tcl

# REPORTS
report_design_area
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
