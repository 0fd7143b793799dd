# ============================================================================
# enable_repeaters.tcl
# Short, well-held wires into clock-gate and SRAM enables
# ============================================================================

# A clock gate's ENA and SE and an SRAM's ce_in and we_in fail on a glitch
# at any time. Where such a pin lies further than ENABLE_REPEATER_DISTANCE
# (um, Manhattan) from its driver, it is fed by a chain of repeaters along
# the line from the driver, one every ENABLE_REPEATER_DISTANCE at most and
# the last beside the pin, so that no segment carries a long wire. Pins of
# one net within ENABLE_REPEATER_GROUP um of each other share a chain.
# A weak driver of such a net is sized up. The glitch check judges a net at
# the buffers through which it reaches an enable, so every segment counts.
# Without the variable nothing changes.
if {![info exists ::env(ENABLE_REPEATER_DISTANCE)] || $::env(ENABLE_REPEATER_DISTANCE) == ""} {
  return
}

set feed_block  [ord::get_db_block]
set feed_db     [ord::get_db]
set feed_dbu    [$feed_block getDbUnitsPerMicron]
set ::feed_dbu  $feed_dbu
set feed_limit  [expr {$::env(ENABLE_REPEATER_DISTANCE) * $feed_dbu}]
set feed_group  [expr {[info exists ::env(ENABLE_REPEATER_GROUP)] ? $::env(ENABLE_REPEATER_GROUP) * $feed_dbu : 10 * $feed_dbu}]
set feed_master [$feed_db findMaster BUFx6f_ASAP7_75t_R]
if {$feed_master == "NULL"} {
  error "enable repeaters: no BUFx6f_ASAP7_75t_R in the libraries"
}

# Stronger twins of the weak drivers
set feed_upsize {
  AND2x2 AND2x4  AND3x1 AND3x2  AND3x2 AND3x4  AND4x1 AND4x2  AND5x1 AND5x2
  OR2x2  OR2x4   OR3x1  OR3x2   OR3x2  OR3x4   OR4x1  OR4x2   OR5x1  OR5x2
  INVx1  INVx3   INVx2  INVx3   BUFx2  BUFx4f  BUFx3  BUFx4f
  AO21x1 AO21x2  AO32x1 AO32x2
}

proc feed_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A repeater that would fall on a macro goes to the nearer side of it,
# into the channel
proc feed_clear {x y} {
  foreach box $::feed_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 - $::feed_dbu : $x1 + $::feed_dbu}]
    }
  }
  return [list $x $y]
}

proc feed_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Enable pins and their nets
# ----------------------------------------------------------------------------

set feed_nets   {}
set ::feed_macros {}
foreach feed_inst [$feed_block getInsts] {
  set feed_name [[$feed_inst getMaster] getName]
  if {[[$feed_inst getMaster] isBlock]} {
    set box [$feed_inst getBBox]
    lappend ::feed_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[string match ICG* $feed_name]} {
    set feed_pins {ENA SE}
  } elseif {[string match fakeram* $feed_name]} {
    set feed_pins {ce_in we_in}
  } else {
    continue
  }
  foreach feed_pin $feed_pins {
    set feed_iterm [$feed_inst findITerm $feed_pin]
    if {$feed_iterm == "NULL"} {
      error "enable repeaters: $feed_name has no pin $feed_pin"
    }
    set feed_net [$feed_iterm getNet]
    if {$feed_net == "NULL" || [$feed_net getSigType] != "SIGNAL"} {
      continue
    }
    dict lappend feed_nets [$feed_net getName] $feed_iterm
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set feed_count  0
set feed_chains 0
set feed_sized  0
dict for {feed_net_name feed_iterms} $feed_nets {
  set feed_net [$feed_block findNet $feed_net_name]
  set feed_driver ""
  foreach feed_other [$feed_net getITerms] {
    if {[$feed_other isOutputSignal]} {
      set feed_driver $feed_other
    }
  }
  if {$feed_driver == "" || [[[$feed_driver getInst] getMaster] isBlock]} {
    continue
  }
  set feed_origin [feed_pin_point $feed_driver]

  # Far pins, grouped by nearness
  set feed_groups {}
  foreach feed_iterm $feed_iterms {
    set feed_point [feed_pin_point $feed_iterm]
    if {[feed_distance $feed_origin $feed_point] <= $feed_limit} {
      continue
    }
    set feed_placed 0
    for {set index 0} {$index < [llength $feed_groups]} {incr index} {
      lassign [lindex $feed_groups $index] group_point group_iterms
      if {[feed_distance $group_point $feed_point] <= $feed_group} {
        lset feed_groups $index [list $group_point [concat $group_iterms [list $feed_iterm]]]
        set feed_placed 1
        break
      }
    }
    if {!$feed_placed} {
      lappend feed_groups [list $feed_point [list $feed_iterm]]
    }
  }
  if {[llength $feed_groups] == 0} {
    continue
  }

  # A weak driver holds the first segment, so it takes its stronger twin
  set feed_gate [$feed_driver getInst]
  set feed_gate_master [[$feed_gate getMaster] getName]
  if {![regexp {^(input|output)[0-9]+$} [$feed_gate getName]] && [regexp {^([A-Za-z0-9]+x[0-9p]+)(_ASAP7_75t_[A-Z]+)$} $feed_gate_master -> feed_base feed_flavour]
      && [dict exists $feed_upsize $feed_base]} {
    set feed_twin [$feed_db findMaster [dict get $feed_upsize $feed_base]$feed_flavour]
    if {$feed_twin != "NULL" && [$feed_gate swapMaster $feed_twin]} {
      lappend ::enable_drivers [$feed_gate getName]
      incr feed_sized
    }
  }

  foreach feed_entry $feed_groups {
    lassign $feed_entry feed_end feed_loads
    set feed_span  [feed_distance $feed_origin $feed_end]
    set feed_steps [expr {int(ceil(double($feed_span) / $feed_limit))}]

    # From the pins back to the driver: each new repeater drives the
    # previous one, the last placed beside the pins
    set feed_targets $feed_loads
    for {set step $feed_steps} {$step >= 1} {incr step -1} {
      set fraction [expr {double($step) / $feed_steps}]
      set feed_x [expr {int([lindex $feed_origin 0] + $fraction * ([lindex $feed_end 0] - [lindex $feed_origin 0]))}]
      set feed_y [expr {int([lindex $feed_origin 1] + $fraction * ([lindex $feed_end 1] - [lindex $feed_origin 1]))}]
      lassign [feed_clear $feed_x $feed_y] feed_x feed_y
      set feed_name "enable_feed_${feed_count}"
      set feed_repeater [odb::dbInst_create $feed_block $feed_master $feed_name]
      set feed_out_net  [odb::dbNet_create $feed_block "${feed_name}_out"]
      foreach target $feed_targets {
        $target disconnect
        $target connect $feed_out_net
      }
      [$feed_repeater findITerm Y] connect $feed_out_net
      [$feed_repeater findITerm A] connect $feed_net
      $feed_repeater setLocation $feed_x $feed_y
      $feed_repeater setPlacementStatus PLACED
      set feed_targets [list [$feed_repeater findITerm A]]
      lappend ::enable_repeaters $feed_name
      incr feed_count
    }
    incr feed_chains
  }
}

# The repairs that follow would take the chains back as needless buffers
# and size the drivers down again
foreach feed_list {::enable_repeaters ::enable_drivers} {
  if {[info exists $feed_list]} {
    foreach feed_name [set $feed_list] {
      [$feed_block findInst $feed_name] setDoNotTouch 1
    }
  }
}
puts "enable repeaters: $feed_count repeaters in $feed_chains chains, $feed_sized drivers sized up"
