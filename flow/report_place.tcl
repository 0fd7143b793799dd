# ============================================================================
# report_place.tcl
# Timing, area and congestion after global placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set out $::env(REPORTS_DIR)/place_review
file mkdir $out

# ----------------------------------------------------------------------------
# Timing at both corners
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $out/hold_fast.rpt
report_checks -unconstrained -format end > $out/endpoints.rpt

# The two SRAM paths named as risks: into the SRAM pins and out of them
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] > 0} {
  report_checks -path_delay max -corner slow -to [get_pins -of_objects $srams -filter "direction == input"] \
    -group_path_count 6 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $out/setup_into_srams.rpt
  report_checks -path_delay max -corner slow -from $srams \
    -group_path_count 6 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $out/setup_from_srams.rpt
}
check_setup -verbose > $out/check_setup.rpt

set summary [open $out/summary.txt w]
puts $summary "setup_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_slow_ps   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_fast_ps  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# ----------------------------------------------------------------------------
# Legality of the fixed cells
# ----------------------------------------------------------------------------

# Cells are not legal before detailed placement, so the check always fails.
# Only its faults on macros and other fixed cells count, and each is named
# on a line of its own for the flow check.
catch {check_placement -report_file $out/check_placement.rpt} result

set report [open $out/check_placement.rpt]
set names [lsort -unique [regexp -all -inline {"name": "[^"]+"} [read $report]]]
close $report
set illegal 0
foreach item $names {
  regexp {"name": "([^"]+)"} $item -> name
  set inst [[ord::get_db_block] findInst $name]
  if {$inst != "NULL" && ([[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER})} {
    puts "illegal fixed cell: $name ([[$inst getMaster] getName])"
    incr illegal
  }
}
puts "legality of fixed cells: $illegal faults"

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
puts $summary "cell_area_um2 [format %.1f $cell_area]"

# ----------------------------------------------------------------------------
# Trial global route
# ----------------------------------------------------------------------------

# Only the congestion is read, and nothing is saved
global_route -verbose -allow_congestion -congestion_report_file $out/congestion.rpt
close $summary
report_design_area
