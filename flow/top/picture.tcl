foreach lef $::env(PNR_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Layers are hidden so that the cells, tiles, blockages and pins show through the supply grid.
save_image -width 3000 -display_option {Layers/* false} $::env(PICTURE)
