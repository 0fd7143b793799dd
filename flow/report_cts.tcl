# ============================================================================
# report_cts.tcl
# Clock tree, slack and routing review of a stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REVIEW_STAGE)
if {$stage == "4_1_cts"} {
  load_design 4_1_cts.odb 4_cts.sdc
} else {
  load_design $stage.odb $stage.sdc
}

set out $::env(REPORTS_DIR)/${stage}_review
file mkdir $out

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The final stage reads the extracted SPEF at each corner in turn
set_propagated_clock [all_clocks]
if {$stage == "4_1_cts"} {
  estimate_parasitics -placement
} elseif {$stage == "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Slack at both corners
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $out/hold_fast.rpt

set summary [open $out/summary.txt w]
puts $summary "setup_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_slow_ps   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_fast_ps  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# ----------------------------------------------------------------------------
# Tree at the slow corner
# ----------------------------------------------------------------------------

# The plan's figures are arrivals without derates, at register and SRAM
# clock pins alike
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set sinks [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]
set earliest 1e9
set latest   -1e9
set count    0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival == "" || $arrival == "INF"} {
    continue
  }
  set earliest [expr {min($earliest, $arrival)}]
  set latest   [expr {max($latest, $arrival)}]
  incr count
}
puts $summary "clock_sinks          $count"
puts $summary "insertion_max_ps     [format %.1f $latest]"
puts $summary "insertion_min_ps     [format %.1f $earliest]"
puts $summary "skew_ps              [format %.1f [expr {$latest - $earliest}]]"
report_clock_skew -corner slow > $out/clock_skew.rpt
close $summary

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

if {$stage != "4_1_cts"} {
  report_design_area
} else {
  detailed_placement
  global_route -verbose -allow_congestion -congestion_report_file $out/congestion.rpt
}
