# ============================================================================
# outline.tcl
# Slice outline from netlist area at 54%
# ============================================================================

# Run on the synthesized netlist, or on the floorplan's netlist once the
# floorplan's sizing and scan swap have run, then freeze the result
set stage 1_synth.odb
if {[info exists ::env(OUTLINE_DB)]} {
  set stage $::env(OUTLINE_DB)
}
read_db $::env(RESULTS_DIR)/$stage

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set utilization 0.54
set margin      1.08
set row_height  0.27

# The top's 2:1 die gives 4 w + 3 c + west + east = 2 (2 h + 2 m + spine).
# With 10 um channels, 8 um margins, strips of 20 and 40 um and a 45 um
# spine, that holds for w = h + 8, so the slice is 8 um wider than tall.
set width_over_height 8.0

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------

proc master_area {master dbu} {
  expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# Plain flops count at their scan twin's size, as they enter placement
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Core w_c x h_c with w_c = h_c + 8 and w_c h_c = macros + cells / 0.54
set core_area   [expr {$macro_area + $cell_area / $utilization}]
set offset      $width_over_height
set core_height [expr {(-$offset + sqrt($offset * $offset + 4 * $core_area)) / 2}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {$core_height + $offset}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "outline: cells %.1f um2 (%d flops at scan size), macros %.1f um2" $cell_area $flops $macro_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "outline: starting utilization %.2f%%, with macros %.2f%%" \
  [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
