# SLACK BY CORNER
# Worst slack and total negative slack of one corner, on the late (max) or early (min) side.
proc scene_slack {scene side} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3
  }
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {\s(-[0-9.]+) \(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format slack_only -digits 3}
  regexp {clk\s+([-0-9.]+)} $text -> worst
  list $worst $total $count
}

proc report_slack_table {stage} {
  foreach scene $::env(PNR_CORNERS) {
    foreach side {max min} {
      lassign [scene_slack $scene $side] worst total count
      puts [format "%s slack %s %s: worst %s ps, total %.1f ps, %d endpoints failing" \
        $stage $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $count]
    }
  }
}
