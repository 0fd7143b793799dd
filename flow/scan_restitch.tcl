# ============================================================================
# scan_restitch.tcl
# Scan chains re-ordered by clock leaf after the tree
# ============================================================================

# Each chain keeps its flops and ports. Its flops are taken leaf by leaf, so
# that consecutive flops share a clock net wherever they can and only the
# steps between leaves see skew. From each leaf the chain goes on to the
# leaf that is nearest, counting each ps by which the next leaf is clocked
# later as 3 um of distance, because a later capture clock
# is what makes a shift path fail hold.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set weight 3.0

proc restitch_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Repair may have put buffers or inverter pairs between a flop and the next
# scan input, so the walk passes both and counts inversions
proc restitch_si_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin == "SI"} {
      if {$inverted} {
        error "scan restitch: [$inst getName] takes its scan input inverted"
      }
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin == "A"} {
      set output [$inst findITerm Y]
      if {[$output getNet] != "NULL"} {
        set next [expr {[string match INV* $master] ? !$inverted : $inverted}]
        lappend found {*}[restitch_si_loads [$output getNet] $next]
      }
    }
  }
  return $found
}

# Removes buffers and inverters left without a load once the scan inputs
# have moved
proc restitch_sweep {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver == "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# The level's own chains, as the stitch made them. Other scan ports pass
# through to blocks below.
set chain_clocks [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict set chain_clocks $index $clock
}
set chains [lsort -integer [dict keys $chain_clocks]]

set report [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $report "# chain scan_in scan_out clock flops parity"
puts $report "#   chain stage inversions_from_scan_in flop"

set total_steps 0
set total_leaves 0
foreach index $chains {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {$net != "NULL"} {
    set loads [restitch_si_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] != 1} {
      error "scan restitch: chain $index forks at [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "scan restitch: chain $index does not end"
    }
  }
  # The port may hang behind buffers and inverters that repair put there,
  # some of them shared with the logic. The chain end moves at the last
  # cell ahead of the port that serves the port alone with even parity.
  set end_sink $scan_out
  set move_sink $scan_out
  set end_net [$scan_out getNet]
  set end_inversions 0
  set shared 0
  while {$end_net != "NULL"} {
    set driver NULL
    foreach iterm [$end_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {[llength [$end_net getITerms]] - 1 + [llength [$end_net getBTerms]] != 1} {
      set shared 1
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr end_inversions
    }
    set end_sink [[$driver getInst] findITerm A]
    set end_net [$end_sink getNet]
    if {!$shared && $end_inversions % 2 == 0} {
      set move_sink $end_sink
    }
  }
  if {[llength $flops] == 0 || $end_net == "NULL" || [[[lindex $flops end] findITerm QN] getNet] != $end_net} {
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "its scan_in"}]
    error "scan restitch: chain $index stops after [llength $flops] flops at $last, short of scan_out\[$index\]"
  }
  if {$end_inversions % 2} {
    error "scan restitch: scan_out\[$index\] is driven inverted"
  }

  # ----------------------------------------------------------------------------
  # Leaves
  # ----------------------------------------------------------------------------

  set leaves [dict create]
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$clock_net getName] $inst
  }
  set leaf_data [dict create]
  dict for {name members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    set sum_arrival 0.0
    foreach inst $members {
      lassign [restitch_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
      set sum_arrival [expr {$sum_arrival + [get_property $pin arrival_min_rise]}]
    }
    set count [llength $members]
    dict set leaf_data $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
      [expr {$sum_arrival / $count}]]
  }

  # ----------------------------------------------------------------------------
  # Leaf order
  # ----------------------------------------------------------------------------

  set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set here_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set here_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  set here_arrival 1e9
  set open [dict keys $leaves]
  set order {}
  while {[llength $open] > 0} {
    set best ""
    set best_cost 1e30
    foreach name $open {
      lassign [dict get $leaf_data $name] x y arrival
      set cost [expr {abs($x - $here_x) + abs($y - $here_y) + $weight * max(0.0, $arrival - $here_arrival)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $name
      }
    }
    lappend order $best
    set open [lsearch -all -inline -exact -not $open $best]

    # Flops of a leaf by nearest neighbour from where the chain stands
    set members [dict get $leaves $best]
    while {[llength $members] > 0} {
      set nearest 0
      set nearest_distance 1e30
      for {set position 0} {$position < [llength $members]} {incr position} {
        lassign [restitch_centre [lindex $members $position]] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $position
        }
      }
      set inst [lindex $members $nearest]
      lappend ordered($index) $inst
      lassign [restitch_centre $inst] here_x here_y
      set members [lreplace $members $nearest $nearest]
    }
    set here_arrival [lindex [dict get $leaf_data $best] 2]
  }

  # A synchronizer's first stage may go metastable, so it never ends a
  # chain. The last flop that is no first stage moves to the end, which
  # also serves a chain that ends in several first stages.
  set chain $ordered($index)
  set last_plain [expr {[llength $chain] - 1}]
  while {$last_plain >= 0 && [string match *first_stage* [[lindex $chain $last_plain] getName]]} {
    incr last_plain -1
  }
  if {$last_plain < 0} {
    error "scan restitch: chain $index holds only first stages"
  }
  set chain [concat [lreplace $chain $last_plain $last_plain] [list [lindex $chain $last_plain]]]
  if {[llength $chain] != [llength $flops]} {
    error "scan restitch: chain $index lost flops"
  }

  # ----------------------------------------------------------------------------
  # Stitch
  # ----------------------------------------------------------------------------

  set old_nets {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set move_net [$move_sink getNet]
  $move_sink disconnect

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $move_sink connect $previous
  foreach net [lsort -unique [concat $old_nets [list $move_net]]] {
    restitch_sweep $net
  }

  set steps 0
  set last ""
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$last != "" && $leaf != $last} {
      incr steps
    }
    set last $leaf
  }
  incr total_steps $steps
  incr total_leaves [dict size $leaves]

  set clock [dict get $chain_clocks $index]
  set parity [expr {[llength $chain] % 2}]
  puts $report "chain $index scan_in\[$index\] scan_out\[$index\] $clock [llength $chain] $parity"
  set stage 0
  foreach inst $chain {
    incr stage
    puts $report "  $index $stage [expr {$stage % 2}] [$inst getName]"
  }
  puts "scan restitch: chain $index, [llength $chain] flops on [dict size $leaves] leaves, $steps steps between leaves"
}
close $report
puts "scan restitch: $total_steps steps between leaves on $total_leaves leaves"
