# ============================================================================
# setup_gap_report.tcl
# Path, endpoint and port reports for the flat setup gap
# ============================================================================

# Settings of the timer in use, from a file that GAP_TIMER_TCL names
proc source_timer_settings {} {
  if {[info exists ::env(GAP_TIMER_TCL)] && $::env(GAP_TIMER_TCL) != ""} {
    uplevel #0 [list source $::env(GAP_TIMER_TCL)]
    puts "setup gap: timer settings from $::env(GAP_TIMER_TCL)"
  }
}

proc escape_name {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

# Worst paths, then each named register pair. GAP_PATHS holds pairs of
# instance names inside the slice, one pair to a line.
proc report_gap_paths {prefix file} {
  set fields {input_pin slew cap fanout}
  set channel [open $file w]
  close $channel
  report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields $fields -digits 2 >> $file

  set pairs [expr {[info exists ::env(GAP_PATHS)] ? $::env(GAP_PATHS) : ""}]
  foreach line [split $pairs \n] {
    if {[string trim $line] == ""} {
      continue
    }
    lassign $line from to
    set from_pin [get_pins -quiet [escape_name $prefix$from]/CLK]
    if {$from_pin == ""} {
      set from_pin [get_pins -quiet [escape_name $prefix$from]/clk]
    }
    set to_pin [get_pins -quiet [escape_name $prefix$to]/D]
    if {$from_pin == "" || $to_pin == ""} {
      error "setup gap: no register pair $prefix$from to $prefix$to"
    }
    report_checks -path_delay max -from $from_pin -to $to_pin \
      -format full_clock_expanded -fields $fields -digits 2 >> $file
  }
}

# OpenSTA takes a bus bit's brackets as written and the router's timer only
# escaped, so both spellings are tried and the exact name kept
proc find_net {name} {
  foreach pattern [list $name [escape_name $name]] {
    foreach net [get_nets -quiet $pattern] {
      if {[get_full_name $net] == $name} {
        return $net
      }
    }
  }
  return ""
}

# Setup slack of every register data pin under the prefix
proc write_endpoint_slacks {prefix file} {
  set channel [open $file w]
  puts $channel "endpoint\tslack_ps"
  set count 0
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {$prefix != "" && [string first $prefix $name] != 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      continue
    }
    puts $channel "$name\t[format %.2f $slack]"
    incr count
  }
  close $channel
  if {$count == 0} {
    error "setup gap: no endpoint slack under '$prefix'"
  }
  return $count
}

# Each port bit of the slice, at the cell pins on its net inside: the worst
# setup slack, the latest arrival after the mean register clock and the
# largest slew. An input is read at its loads and an output at its driver.
# Without a prefix the ports are the design's own, with one they are the
# pins of that slice instance.
proc write_boundary {prefix file} {
  if {$prefix == ""} {
    set bits [get_ports *]
  } else {
    set bits [get_pins [escape_name [string trimright $prefix /]]/*]
  }
  # Arrivals count from the mean clock arrival at the slice's registers,
  # which is where the port budgets count from
  set clock_sum   0.0
  set clock_count 0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {$prefix != "" && [string first $prefix [get_full_name $pin]] != 0} {
      continue
    }
    set at [max_of "" [get_property $pin arrival_max_rise]]
    if {$at != ""} {
      set clock_sum [expr {$clock_sum + $at}]
      incr clock_count
    }
  }
  if {$clock_count == 0} {
    error "setup gap: no clocked register under '$prefix'"
  }
  set clock_mean [expr {$clock_sum / $clock_count}]

  set channel [open $file w]
  puts $channel "port\tdirection\tpins\tslack_ps\tarrival_ps\tslew_ps"
  set count 0
  foreach bit $bits {
    set name      [string range [get_full_name $bit] [string length $prefix] end]
    set direction [get_property $bit direction]
    if {$name == "core_clk"} {
      continue
    }
    set net [find_net $prefix$name]
    if {$net == ""} {
      error "setup gap: no net inside the slice for port $name"
    }
    set wanted [expr {$direction == "input" ? "input" : "output"}]
    set slack   ""
    set arrival ""
    set slew    ""
    set pins    0
    foreach pin [get_pins -quiet -of_objects $net] {
      set pin_name [get_full_name $pin]
      if {$pin_name == "$prefix$name" || ($prefix != "" && [string first $prefix $pin_name] != 0)
          || [get_property $pin direction] != $wanted} {
        continue
      }
      incr pins
      set slack   [min_of $slack [get_property $pin slack_max]]
      set arrival [max_of $arrival [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
      set slew    [max_of $slew [get_property $pin slew_max]]
    }
    if {$arrival != ""} {
      set arrival [format %.2f [expr {$arrival - $clock_mean}]]
    }
    puts $channel [join [list $name $direction $pins $slack $arrival $slew] \t]
    incr count
  }
  close $channel
  if {$count == 0} {
    error "setup gap: no slice port under '$prefix'"
  }
}

# Extremes that skip values a timer leaves empty or infinite
proc min_of {current args} {
  foreach value $args {
    if {[string is double -strict $value] && abs($value) < 1e9 && ($current == "" || $value < $current)} {
      set current $value
    }
  }
  return $current
}

proc max_of {current args} {
  foreach value $args {
    if {[string is double -strict $value] && abs($value) < 1e9 && ($current == "" || $value > $current)} {
      set current $value
    }
  }
  return $current
}
