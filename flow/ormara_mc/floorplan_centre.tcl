# ============================================================================
# floorplan_centre.tcl
# Room for the wires at the spine's centre
# ============================================================================

# East of the host channel, at the spine's middle, the eight response buses
# and the host port's wires meet beside the H-tree's centre and the top's
# clock tap. Placed freely, a quarter of the landing buffers' registers and
# their repair buffers stood there, and their pins took the horizontal
# tracks that the passing wires needed. The global placer keeps cells out
# of a soft blockage over that spot, and the legalizer may still use it.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster ormara_slice]
if {$master == "NULL"} {
  error "centre: no ormara_slice master"
}

set width     [expr {[$master getWidth] / double($dbu)}]
set die_top   [expr {[[$block getDieArea] yMax] / double($dbu)}]
set west      $::env(TOP_WEST_STRIP)
set channel   $::env(TOP_CHANNEL)
set host_east [expr {$west + 2 * $width + 2 * $channel}]
set spine_mid [expr {$die_top / 2.0}]

set keepout_width  $::env(TOP_CENTRE_KEEPOUT_WIDTH)
set keepout_height $::env(TOP_CENTRE_KEEPOUT_HEIGHT)
set y_low  [expr {$spine_mid - $keepout_height / 2.0}]
set y_high [expr {$spine_mid + $keepout_height / 2.0}]
create_blockage -region [list $host_east $y_low [expr {$host_east + $keepout_width}] $y_high] -soft
puts [format "centre: soft blockage %.1f-%.1f x %.1f-%.1f um" \
  $host_east [expr {$host_east + $keepout_width}] $y_low $y_high]
