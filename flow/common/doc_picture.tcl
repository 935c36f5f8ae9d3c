foreach lef $::env(PNR_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps above M5 are hidden, so that the tiles and the routing show through the grid.
set hidden {}
foreach layer {M6 M7 M8 M9 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE)
