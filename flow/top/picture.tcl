foreach lef $::env(PNR_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Layers are hidden so that the cells, tiles, blockages and pins show through the supply grid. Fill and tap cells
# are hidden too, because the final layout holds over two million fillers that would cover the top's own cells.
save_image -width 3000 -display_option {Layers/* false} -display_option {Instances/Physical/* false} $::env(PICTURE)
