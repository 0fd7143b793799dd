# ============================================================================
# route_test_branches.tcl
# Repeaters halfway along long test-pin branches
# ============================================================================

# test_mode and scan_en are held through a whole mode, and a glitch on a
# branch into the reset tree, a clock gate or a slice passes straight
# through to a clock or reset. Such branches of their buffer trees are
# held more by their own wire than by their drivers, so each group of
# those loads further than TEST_BRANCH_LENGTH (um) from the driver gets a
# repeater halfway between them, which halves the wire on either side.
set branch_block  [ord::get_db_block]
set branch_dbu    [$branch_block getDbUnitsPerMicron]
set branch_limit  [expr {$::env(TEST_BRANCH_LENGTH) * $branch_dbu}]
set branch_group  [expr {$::env(TEST_BRANCH_LENGTH) / 2.0 * $branch_dbu}]
set branch_master $::env(TEST_BRANCH_BUFFER)

proc branch_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of both test pins' trees, through buffers and inverters
set branch_nets {}
set branch_queue {}
foreach port {test_mode scan_en} {
  lappend branch_queue [[$branch_block findBTerm $port] getNet]
}
while {[llength $branch_queue] > 0} {
  set net [lindex $branch_queue 0]
  set branch_queue [lrange $branch_queue 1 end]
  if {[lsearch -exact $branch_nets $net] >= 0} {
    continue
  }
  lappend branch_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
          lappend branch_queue [$other getNet]
        }
      }
    }
  }
}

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
foreach net $branch_nets {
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
    if {abs($x - $x0) + abs($y - $y0) <= $branch_limit || ![branch_reaches $iterm]} {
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
      -buffer_name test_branch -net_name test_branch]
    set_dont_touch $inst
    incr branch_added
  }
}
detailed_placement
puts "test branches: $branch_added repeaters on [llength $branch_nets] nets of the test pins"
