# ============================================================================
# flat_timing.tcl
# Setup and hold slack across both levels
# ============================================================================

source [file join [file dirname [info script]] flat_read.tcl]

set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]

# Worst paths of each kind, for the record
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock -digits 1 \
  > $report_dir/flat_setup_$scene.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock -digits 1 \
  > $report_dir/flat_hold_$scene.rpt

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set faults {}
foreach {name value} [list setup $setup_slack hold $hold_slack] {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    lappend faults "no $name slack was found"
  } elseif {$value < 0} {
    lappend faults "$name slack [format %.1f $value] ps is negative"
  }
}
if {$ideal_clocks} {
  lappend faults "ideal clocks, so the figures mean nothing"
}

puts [format "flat timing: %-16s setup %8s ps  hold %8s ps" \
  $scene {*}[lmap value [list $setup_slack $hold_slack] {
    expr {[string is double -strict $value] ? [format %.1f $value] : "none"}
  }]]
foreach fault $faults {
  puts "flat timing: $scene $fault"
}
if {[llength $faults] > 0} {
  puts "flat timing: $scene FAIL"
  exit 1
}
puts "flat timing: $scene PASS"
