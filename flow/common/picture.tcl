foreach lef $::env(PNR_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and edge pins only, since the rails and straps would hide the cells.
set hidden {}
foreach layer {M1 M2 M3 M5 V1 V2 V3 V4} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$hidden $::env(PICTURE)
