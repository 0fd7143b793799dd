# ============================================================================
# pins.tcl
# Slice pins on the spine edge by interface
# ============================================================================

# The spine edge is the north edge in the slice's own frame. The south row
# of the top stands in R0 and the north row in MX, so both face the spine.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_left  [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top   [expr {[$die yMax] / double($dbu)}]
set centre    [expr {($die_left + $die_right) / 2.0}]

# ----------------------------------------------------------------------------
# Clock at the centre of the edge
# ----------------------------------------------------------------------------

place_pin -pin_name core_clk -layer M5 -location [list $centre $die_top] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Interface groups, west to east
# ----------------------------------------------------------------------------

# Each side of the clock is shared among its groups by pin count
set west_groups {
  cfg  {cfg_* wberr_* init_done rst_n}
  req  {req_*}
  test {scan_* test_mode}
}
set east_groups {
  resp {resp_*}
  mem  {mem_*}
}

set edge_margin 2.0
set clock_gap   1.0

proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc constrain_side {groups side_left side_right} {
  set total 0
  foreach {name patterns} $groups {
    set ports($name) [group_ports $patterns]
    incr total [llength $ports($name)]
  }
  set x $side_left
  set placed {}
  foreach {name patterns} $groups {
    set span [expr {($side_right - $side_left) * [llength $ports($name)] / double($total)}]
    set_io_pin_constraint -pin_names $ports($name) \
      -region [format "top:%.3f-%.3f" $x [expr {$x + $span}]]
    puts [format "pins: %-4s %3d pins at %.1f to %.1f um" $name [llength $ports($name)] $x [expr {$x + $span}]]
    set x [expr {$x + $span}]
    lappend placed {*}$ports($name)
  }
  return $placed
}

set grouped [concat \
  [constrain_side $west_groups [expr {$die_left + $edge_margin}] [expr {$centre - $clock_gap}]] \
  [constrain_side $east_groups [expr {$centre + $clock_gap}] [expr {$die_right - $edge_margin}]] \
  core_clk]

# A port that no group names would land on any edge
set stray {}
foreach port [get_ports *] {
  if {[lsearch -exact $grouped [get_full_name $port]] < 0} {
    lappend stray [get_full_name $port]
  }
}
if {[llength $stray] > 0} {
  error "pins: ports outside every group: $stray"
}
