# Every corner named in PNR_CORNERS gets the Liberty files of PNR_LIBERTY_<corner>.
foreach lef $::env(PNR_LEF) {
  read_lef $lef
}
define_corners {*}$::env(PNR_CORNERS)
foreach corner $::env(PNR_CORNERS) {
  foreach library $::env(PNR_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
