# CLOCK LATENCY WINDOW
# Early and late arrival of the rising edge at every register clock pin, derates included, against the window
# that the tile's clock pin allows, and their spread against the skew limit. Clock gate pins are reported apart,
# since they sit one gate delay ahead of the registers behind them.

proc clock_arrival_at {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "latency: no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc clock_window {scene low high spread report} {
  set pins [all_registers -clock_pins]
  if {![llength $pins]} {
    error "latency: no register clock pins"
  }
  set file [open $report w]
  set earliest inf
  set latest -inf
  set nominal_low inf
  set nominal_high -inf
  set outside 0
  set total 0.0
  foreach pin $pins {
    lassign [clock_arrival_at $pin $scene] early late
    set name [get_full_name $pin]
    puts $file [format "%-70s %8.1f %8.1f" $name $early $late]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    set middle [expr {($early + $late) / 2.0}]
    set nominal_low [expr {min($nominal_low, $middle)}]
    set nominal_high [expr {max($nominal_high, $middle)}]
    set total [expr {$total + $middle}]
    if {$early < $low || $late > $high} {
      incr outside
    }
  }

  # Clock gates
  set gates 0
  set gate_low inf
  set gate_high -inf
  foreach inst [get_cells -quiet -hierarchical *] {
    if {![string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set pin [get_pins [get_full_name $inst]/CLK]
    lassign [clock_arrival_at $pin $scene] early late
    puts $file [format "%-70s %8.1f %8.1f gate" [get_full_name $pin] $early $late]
    set gate_low [expr {min($gate_low, $early)}]
    set gate_high [expr {max($gate_high, $late)}]
    incr gates
  }

  set mean [expr {$total / [llength $pins]}]
  set skew [expr {$latest - $earliest}]
  set lines [list \
    [format "latency %s: %d register clock pins, nominal %.1f to %.1f ps, mean %.1f ps" $scene [llength $pins] $nominal_low $nominal_high $mean] \
    [format "latency %s: derated early %.1f ps, late %.1f ps, window %g to %g ps, %d pins outside" $scene $earliest $latest $low $high $outside] \
    [format "latency %s: derated spread %.1f ps, limit %g ps" $scene $skew $spread]]
  if {$gates} {
    lappend lines [format "latency %s: %d clock gate pins, derated %.1f to %.1f ps" $scene $gates $gate_low $gate_high]
  }
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
  expr {$outside + ($skew > $spread)}
}

proc mean_clock_latency {scene} {
  set total 0.0
  set pins [all_registers -clock_pins]
  foreach pin $pins {
    lassign [clock_arrival_at $pin $scene] early late
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  expr {$total / [llength $pins]}
}
