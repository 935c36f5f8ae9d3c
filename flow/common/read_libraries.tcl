foreach lef $::env(PNR_LEF) {
  read_lef $lef
}
foreach library $::env(PNR_LIBERTY) {
  read_liberty $library
}
