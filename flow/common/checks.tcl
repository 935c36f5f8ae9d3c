# FLOW CHECKS
# Each check counts its faults, prints them and returns the count, so a stage can stop on any of them.

# Constraint queries that match nothing are errors while the SDC is read.
proc strict_queries {} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::strict_$query] ne ""} {
      continue
    }
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::strict_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
}

proc loose_queries {} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::strict_$query] ne ""} {
      rename ::$query {}
      rename ::strict_$query ::$query
    }
  }
}

proc read_sdc_strict {file} {
  strict_queries
  set failed [catch {read_sdc $file} message]
  loose_queries
  if {$failed} {
    error "constraints: $message"
  }
}

proc check_unconstrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set file [open $report]
  set text [read $file]
  close $file
  set faults [regexp -all -line {^\s+\S} $text]
  puts "check: $faults unconstrained endpoints or unclocked registers (see $report)"
  return $faults
}

proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        if {$faults < 20} {
          puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "check: $net grid: $message"
      incr faults
    }
  }
  puts "check: $faults supply faults"
  return $faults
}

proc check_legal {report} {
  set faults 0
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    puts "check: $message"
    incr faults
  }
  puts "check: placement [expr {$faults ? "illegal" : "legal"}]"
  return $faults
}
