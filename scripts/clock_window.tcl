# ============================================================================
# clock_window.tcl
# Core clock insertion delay and skew over both levels
# ============================================================================

source [file join [file dirname [info script]] flat_read.tcl]

set insertion_limit 595.0
set skew_limit      100.0

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register and SRAM clock pins of core_clk; clock gates are not sinks
set sinks [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set slice_sinks 0
foreach pin $sinks {
  if {[lsearch -exact $slice_instances [lindex [split [get_full_name $pin] /] 0]] >= 0} {
    incr slice_sinks
  }
}
set top_sinks [expr {[llength $sinks] - $slice_sinks}]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The latest arrival of the rising edge at each sink, derates included;
# skew is taken between these late arrivals
set latest   ""
set earliest ""
set missing  0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr missing
    continue
  }
  if {$latest == "" || $arrival > $latest} {
    set latest      $arrival
    set latest_pin  [get_full_name $pin]
  }
  if {$earliest == "" || $arrival < $earliest} {
    set earliest     $arrival
    set earliest_pin [get_full_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set faults {}
if {$top_sinks == 0 || $slice_sinks == 0} {
  lappend faults "sinks missing at a level ($top_sinks top, $slice_sinks in slices)"
}
if {$missing > 0} {
  lappend faults "$missing sinks without a core_clk arrival"
}
if {$latest == ""} {
  set latest   nan
  set earliest nan
  set skew     nan
} else {
  set skew [expr {$latest - $earliest}]
  puts "clock window: $scene latest  [format %.1f $latest] ps at $latest_pin"
  puts "clock window: $scene earliest [format %.1f $earliest] ps at $earliest_pin"
  if {$latest > $insertion_limit} {
    lappend faults "insertion delay over $insertion_limit ps"
  }
  if {$skew > $skew_limit} {
    lappend faults "skew over $skew_limit ps"
  }
}
if {$ideal_clocks} {
  lappend faults "ideal clocks, so the figures mean nothing"
}

puts [format "clock window: %-16s sinks %6d top %5d slices %6d  insertion %7s ps  skew %7s ps" \
  $scene [llength $sinks] $top_sinks $slice_sinks \
  [expr {$latest == "nan" ? "nan" : [format %.1f $latest]}] \
  [expr {$skew == "nan" ? "nan" : [format %.1f $skew]}]]
foreach fault $faults {
  puts "clock window: $scene $fault"
}
if {[llength $faults] > 0} {
  puts "clock window: $scene FAIL"
  exit 1
}
puts "clock window: $scene PASS"
