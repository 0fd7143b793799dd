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
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
report_checks -path_delay max -corner slow -to [get_pins -of_objects $srams -filter "direction == input"] \
  -group_path_count 6 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $out/setup_into_srams.rpt
report_checks -path_delay max -corner slow -from $srams \
  -group_path_count 6 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $out/setup_from_srams.rpt
check_setup -verbose > $out/check_setup.rpt

set summary [open $out/summary.txt w]
puts $summary "setup_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_slow_ps   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_fast_ps  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# ----------------------------------------------------------------------------
# Legality of the fixed cells
# ----------------------------------------------------------------------------

# Cells are not legal before detailed placement, so the check always fails.
# Only its lines on macros and fixed cells are read.
catch {check_placement -report_file $out/check_placement.rpt} result
puts $result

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
