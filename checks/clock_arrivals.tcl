source checks/timing_design.tcl

# DERATES
# Arrivals are taken with 5% early and late derates on every cell and wire, whatever the constraints set.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  list $early $late
}

set file [open $::env(TIMING_OUT) w]

# PORT AND TILE PINS
# A tile's clock pin is a hierarchical pin, whose arrival is that of the tile's first clock buffer input.
# The few microns of wire between the pin and that buffer therefore count in the top's share.
set arrival [rise_arrival [get_ports clk]]
if {$arrival eq ""} {
  error "no rising arrival of clk at its port"
}
puts $file [join [list port clk {*}$arrival] \t]
foreach tile $tiles {
  set arrival [rise_arrival [get_pins $tile/clk]]
  if {$arrival eq ""} {
    error "no rising arrival of clk at $tile/clk"
  }
  puts $file [join [list tile $tile {*}$arrival] \t]
}

# REGISTERS
set registers [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
foreach pin $registers {
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    error "no rising arrival of clk at [get_full_name $pin]"
  }
  puts $file [join [list register [get_full_name $pin] {*}$arrival] \t]
}

# CLOCK GATES
# Gates of the ring clock have no arrival of clk and are left out.
set gates 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set arrival [rise_arrival [get_pins [get_full_name $cell]/CLK]]
  if {$arrival ne ""} {
    puts $file [join [list gate [get_full_name $cell]/CLK {*}$arrival] \t]
    incr gates
  }
}
foreach name $unannotated {
  puts $file "unannotated\t$name"
}
close $file
puts "clock_arrivals: [llength $tiles] tiles, [llength $registers] registers, $gates clock gates"
