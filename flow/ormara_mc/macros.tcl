# ============================================================================
# macros.tcl
# Eight slices in two rows facing the spine
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_top [expr {[$die yMax] / double($dbu)}]
set west    $::env(TOP_WEST_STRIP)
set channel $::env(TOP_CHANNEL)
set margin  $::env(TOP_MARGIN_SOUTH)

# ----------------------------------------------------------------------------
# Find the slices
# ----------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "ormara_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
if {[llength $slices] != 8} {
  error "macros: expected 8 slices, found [llength $slices]"
}
set slices [lmap item [lsort -dictionary -index 0 $slices] {lindex $item 1}]

set master [[lindex $slices 0] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Slices 0 to 3 stand in the south row in R0 and 4 to 7 in the north row in
# MX, west to east, so that every slice's pin edge faces the spine
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {$west + $column * ($width + $channel)}]
  if {$index < 4} {
    set y $margin
    set orientation R0
  } else {
    set y [expr {$die_top - $margin - $height}]
    set orientation MX
  }
  set slice [lindex $slices $index]
  place_macro -macro_name [$slice getName] -location [list $x $y] -orientation $orientation
  $slice setPlacementStatus FIRM
}

set spine [expr {$die_top - 2 * $margin - 2 * $height}]
puts [format "macros: slices %.2f x %.2f um, spine %.2f um" $width $height $spine]

# ----------------------------------------------------------------------------
# Host channel mouth
# ----------------------------------------------------------------------------

# The 164 request and response wires leave the centre channel of the north
# row and turn along the spine to their registers. The global placer keeps
# cells out of a soft blockage at that turn, which leaves its horizontal
# tracks to them.
set host_left   [expr {$west + 2 * $width + $channel}]
set spine_top   [expr {$die_top - $margin - $height}]
set mouth_side  10.0
set mouth_depth 10.0
create_blockage -region [list [expr {$host_left - $mouth_side}] [expr {$spine_top - $mouth_depth}] \
  [expr {$host_left + $channel + $mouth_side}] $spine_top] -soft
