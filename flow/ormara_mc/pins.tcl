# ============================================================================
# pins.tcl
# Top pins by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_right [expr {[$die xMax] / double($dbu)}]
set die_top   [expr {[$die yMax] / double($dbu)}]

set west    $::env(TOP_WEST_STRIP)
set channel $::env(TOP_CHANNEL)
set margin  $::env(TOP_MARGIN_SOUTH)

set slice  [[ord::get_db] findMaster ormara_slice]
set width  [expr {[$slice getWidth] / double($dbu)}]
set height [expr {[$slice getHeight] / double($dbu)}]

proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Clock at the southwest corner
# ----------------------------------------------------------------------------

# The clock generator sits at the corner, so the pin stays within 5 um of it
place_pin -pin_name core_clk -layer M5 -location {2.5 0} -force_to_die_boundary

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Request and response sit over the centre channel of the north row, which
# their wires take down to the spine. Slices leave only M7 to cross them, so
# the pins stay within the channel's own width, on every vertical layer.
set channel_centre [expr {$west + 2 * $width + 1.5 * $channel}]
set channel_edge   0.5
set host [group_ports {req_* resp_*}]
set_io_pin_constraint -pin_names $host -region [format "top:%.2f-%.2f" \
  [expr {$channel_centre - $channel / 2 + $channel_edge}] [expr {$channel_centre + $channel / 2 - $channel_edge}]]

# AXI4 on the east edge and the ring on the west edge, both about the spine
set spine_centre [expr {$die_top / 2.0}]
set axi [group_ports {axi_*}]
set_io_pin_constraint -pin_names $axi \
  -region [format "right:%.2f-%.2f" [expr {$spine_centre - 100}] [expr {$spine_centre + 100}]]

set ring [group_ports {ring_*}]
set_io_pin_constraint -pin_names $ring \
  -region [format "left:%.2f-%.2f" [expr {$spine_centre - 25}] [expr {$spine_centre + 25}]]

# Reset and test pins at the west end of the south edge, beside the clock
set test [group_ports {core_rst_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $test -region "bottom:6.0-46.0"

# ----------------------------------------------------------------------------
# Every port in a group
# ----------------------------------------------------------------------------

set grouped [concat $host $axi $ring $test core_clk]
set stray {}
foreach port [get_ports *] {
  if {[lsearch -exact $grouped [get_full_name $port]] < 0} {
    lappend stray [get_full_name $port]
  }
}
if {[llength $stray] > 0} {
  error "pins: ports outside every group: $stray"
}
puts [format "pins: host %d, axi %d, ring %d, test %d" \
  [llength $host] [llength $axi] [llength $ring] [llength $test]]
