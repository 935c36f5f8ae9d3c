proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $reports [file dirname $netlist]
set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# The first library read sets the units, so the LVT files come first and give ps and fF.
foreach library [setting SYNTH_LIBERTY] {
  read_liberty $library
}
read_lef [setting SYNTH_LEF]
set_dont_use [setting SYNTH_DONT_USE]
if {[setting SYNTH_RC] ne ""} {
  flow_source [setting SYNTH_RC]
}

# SOURCES
set options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
foreach folder [setting SYNTH_INCLUDES] {
  lappend options -include $folder
}
read_rtl {*}$options {*}[setting SYNTH_SOURCES]

# REGISTERS
# Registers stay as written, with their stored polarity, so that sign-off can pair them with the RTL by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# MAPPING
set options [list -effort [setting SYNTH_EFFORT medium]]
if {[setting SYNTH_STAGES] ne ""} {
  lappend options -stages [setting SYNTH_STAGES]
}
synthesize {*}$options
write_netlist $netlist

# REPORTS
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 5 > $reports/synth_timing.rpt
write_register_record $reports/synth_registers.tsv

# THRESHOLD MIX
set cells 0
set flops 0
array set by_flavor {L 0 R 0 SL 0}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(\w+)_ASAP7_75t_(L|R|SL)\s} $line -> base flavor]} {
    incr cells
    incr by_flavor($flavor)
    if {[regexp {^(DFF|SDF|DHL|DLL)} $base]} {
      incr flops
    }
  }
}
close $file
set lines [list "cells $cells" "flops $flops"]
foreach flavor {L R SL} {
  lappend lines [format "%s %d %.1f%%" $flavor $by_flavor($flavor) [expr {100.0 * $by_flavor($flavor) / max($cells, 1)}]]
}
set summary [open $reports/synth_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

set slvt_limit [setting SYNTH_SLVT_LIMIT 0.35]
if {$cells == 0 || $by_flavor(SL) > $slvt_limit * $cells} {
  error "SLVT cells are $by_flavor(SL) of $cells, over the share of $slvt_limit"
}
