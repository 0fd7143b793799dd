# ============================================================================
# route_held_branches.tcl
# Repeaters halfway along long test and reset branches
# ============================================================================

# The test pins and the reset tree's outputs are held through a whole mode,
# and a glitch on them passes straight to a clock or a reset: on a reset
# net at any load, on test_mode and scan_en where they lead into the reset
# tree, a clock gate or a slice. Long branches of their buffer trees are
# held more by their own wire than by their drivers, so each group of
# such loads further than HELD_BRANCH_LENGTH (um) from the driver gets a
# repeater halfway between them, which halves the wire on either side.
set branch_block  [ord::get_db_block]
set branch_dbu    [$branch_block getDbUnitsPerMicron]
set branch_limit  [expr {$::env(HELD_BRANCH_LENGTH) * $branch_dbu}]
set branch_group  [expr {$::env(HELD_BRANCH_LENGTH) / 2.0 * $branch_dbu}]
set branch_master $::env(HELD_BRANCH_BUFFER)

proc branch_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the test pins' and the reset tree's buffer trees, through
# buffers and inverters, each marked with whether every load counts
proc held_tree {roots every} {
  set found {}
  set queue $roots
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found $net]} {
      continue
    }
    dict set found $net $every
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

set test_roots {}
foreach port {test_mode scan_en} {
  lappend test_roots [[$branch_block findBTerm $port] getNet]
}
set reset_roots {}
foreach port {core_rst_n ring_rst_n} {
  lappend reset_roots [[$branch_block findBTerm $port] getNet]
}
foreach inst [$branch_block getInsts] {
  if {[string match u_reset_tree.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        lappend reset_roots [$iterm getNet]
      }
    }
  }
}
set branch_nets [dict merge [held_tree $test_roots 0] [held_tree $reset_roots 1]]

# Loads that lead to a reset, a clock gate or a slice
proc branch_reaches {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]
      || [string match u_reset_tree.* [$inst getName]]} {
    return 1
  }
  if {![regexp {^(BUF|INV)} [$master getName]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
      foreach load [[$other getNet] getITerms] {
        if {[$load isInputSignal] && [branch_reaches $load]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Far loads grouped by distance, one repeater each
set branch_added 0
dict for {net every} $branch_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver == ""} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set origin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set origin [branch_centre $driver]
  }
  lassign $origin x0 y0

  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [branch_centre $iterm] x y
    if {abs($x - $x0) + abs($y - $y0) <= $branch_limit
        || (!$every && ![branch_reaches $iterm])} {
      continue
    }
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= $branch_group} {
        lappend members $iterm
        lset groups $index [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }

  foreach group $groups {
    lassign $group gx gy members
    set xs 0
    set ys 0
    set pins {}
    foreach iterm $members {
      lassign [branch_centre $iterm] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
    set count [llength $members]
    set x [expr {($x0 + $xs / $count) / 2.0 / $branch_dbu}]
    set y [expr {($y0 + $ys / $count) / 2.0 / $branch_dbu}]
    set inst [insert_buffer -buffer_cell $branch_master -load_pins $pins -location [list $x $y] \
      -buffer_name held_branch -net_name held_branch]
    set_dont_touch $inst
    incr branch_added
  }
}
detailed_placement
puts "held branches: $branch_added repeaters on [dict size $branch_nets] nets of the test pins and resets"
