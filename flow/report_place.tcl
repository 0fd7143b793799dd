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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_fixed {inst} {
  expr {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}}
}

# An overlap is reported under one of its two cells. Where that is a fixed
# cell and every cell over it is still movable, the fault is the movable
# cell's, which detailed placement moves.
proc covered_by_movable {block dbu inst box} {
  lassign $box x0 y0 x1 y1
  set found 0
  foreach other [$block getInsts] {
    if {$other == $inst} {
      continue
    }
    set bbox [$other getBBox]
    if {[$bbox xMax] <= $x0 * $dbu || [$bbox xMin] >= $x1 * $dbu || [$bbox yMax] <= $y0 * $dbu || [$bbox yMin] >= $y1 * $dbu} {
      continue
    }
    if {[is_fixed $other]} {
      return 0
    }
    set found 1
  }
  return $found
}

set report [open $out/check_placement.rpt]
set category ""
set faults {}
foreach line [split [read $report] \n] {
  if {[regexp {^"(\w+)_failures"} $line -> category]} {
    continue
  }
  set box [lmap {-> value} [regexp -all -inline {"[xy]": "([-0-9.]+)"} $line] {set value}]
  foreach {-> name} [regexp -all -inline {"name": "([^"]+)"} $line] {
    set name [string map {\\\\ \\} $name]
    set inst [$block findInst $name]
    if {$inst == "NULL" || ![is_fixed $inst]} {
      continue
    }
    if {$category in {Overlap Padding} && [llength $box] == 4 && [covered_by_movable $block $dbu $inst $box]} {
      continue
    }
    lappend faults "$name ([[$inst getMaster] getName], $category)"
  }
}
close $report

set illegal 0
foreach fault [lsort -unique $faults] {
  puts "illegal fixed cell: $fault"
  incr illegal
}
puts "legality of fixed cells: $illegal faults"

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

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

# Global placement leaves some cells over the macros, where a route has no
# horizontal layer, so the trial route runs on a legalized copy. Only the
# congestion is read, and nothing is saved.
detailed_placement
global_route -verbose -allow_congestion -congestion_report_file $out/congestion.rpt
close $summary
report_design_area
