# ============================================================================
# enable_pull.tcl
# Enable gates beside their clock gates and SRAMs
# ============================================================================

# A clock gate's enable and an SRAM's chip and write enables fail on a
# glitch at any time. Where the gate that drives one stands further than
# ENABLE_PULL_DISTANCE (um) from the pin and drives at most one other
# load, it is moved beside the pin, so that the enable's wire, which holds
# as much of the glitch as its driver, is short. The legaliser then finds
# it a site. Without the variable nothing moves.
if {![info exists ::env(ENABLE_PULL_DISTANCE)] || $::env(ENABLE_PULL_DISTANCE) == ""} {
  return
}
set pull_block [ord::get_db_block]
set pull_dbu   [$pull_block getDbUnitsPerMicron]
set pull_limit [expr {$::env(ENABLE_PULL_DISTANCE) * $pull_dbu}]
set pull_moved 0
set pull_far   0
foreach pull_inst [$pull_block getInsts] {
  set pull_master [[$pull_inst getMaster] getName]
  if {[string match ICG* $pull_master]} {
    set pull_names {ENA}
  } elseif {[string match fakeram* $pull_master]} {
    set pull_names {ce_in we_in}
  } else {
    continue
  }
  foreach pull_name $pull_names {
    set pull_iterm [$pull_inst findITerm $pull_name]
    if {$pull_iterm == "NULL"} {
      error "enable pull: $pull_master has no pin $pull_name"
    }
    set pull_net [$pull_iterm getNet]
    if {$pull_net == "NULL"} {
      continue
    }
    set pull_driver ""
    set pull_loads 0
    foreach pull_other [$pull_net getITerms] {
      if {[$pull_other isOutputSignal]} {
        set pull_driver $pull_other
      } else {
        incr pull_loads
      }
    }
    if {$pull_driver == "" || $pull_loads > 2 || [llength [$pull_net getBTerms]] > 0} {
      continue
    }
    set pull_gate [$pull_driver getInst]
    if {[$pull_gate isFixed] || [[$pull_gate getMaster] isBlock]} {
      continue
    }
    set pull_box [$pull_iterm getBBox]
    set pull_x [expr {([$pull_box xMin] + [$pull_box xMax]) / 2}]
    set pull_y [expr {([$pull_box yMin] + [$pull_box yMax]) / 2}]
    lassign [$pull_gate getLocation] pull_gx pull_gy
    if {hypot($pull_gx - $pull_x, $pull_gy - $pull_y) <= $pull_limit} {
      continue
    }
    incr pull_far
    # An SRAM's pins lie on its west edge: the gate goes into the channel
    # west of the pin; a clock gate's driver goes onto the clock gate
    if {[string match fakeram* $pull_master]} {
      set pull_x [expr {[[$pull_inst getBBox] xMin] - 2 * $pull_dbu}]
    }
    $pull_gate setLocation [expr {int($pull_x)}] [expr {int($pull_y)}]
    $pull_gate setPlacementStatus PLACED
    incr pull_moved
  }
}
puts "enable pull: $pull_moved of $pull_far far enable gates moved beside their receivers"
