# ============================================================================
# hold_cells.tcl
# Cells that hold repair may insert
# ============================================================================

# Hold repair takes the smallest buffer that helps and then strings more
# behind it, so three HB1 cells (35 ps at the fast corner) stood where one
# HB4 (34 ps, 58% of their area) serves. The kit's HB2 to HB4 hold cells,
# which the platform's small-cell rule bars, are the only buffers that it
# may insert. The proc is called with 0 after the repair to give the
# buffers back to the later steps.
#
# A port buffer drives the wire between its pin and the logic, which at the
# top runs 130 um down the host channel beside a hundred others that switch
# in the same cycle. Hold repair once sized such a buffer into a hold cell,
# whose weak drive then carried the whole channel under the crosstalk
# bound, so the port buffers are kept as they are while hold cells are
# inserted behind them.
proc port_buffers {} {
  set found {}
  foreach cell [concat [get_cells -quiet input*] [get_cells -quiet output*]] {
    if {[regexp {^(input|output)[0-9]+$} [get_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc hold_cells_only {on} {
  set hold_cells  [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  set small_cells [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_* */BUFx4_ASAP7_75t_* */BUFx4f_ASAP7_75t_*}]
  set hb1_cells   [get_lib_cells */HB1xp67_ASAP7_75t_*]
  set ports       [port_buffers]
  if {$on} {
    unset_dont_use $hold_cells
    set_dont_use $small_cells
    set_dont_use $hb1_cells
    if {[llength $ports] > 0} {
      set_dont_touch $ports
    }
  } else {
    set_dont_use $hold_cells
    unset_dont_use $small_cells
    if {[llength $ports] > 0} {
      unset_dont_touch $ports
    }
  }
}
