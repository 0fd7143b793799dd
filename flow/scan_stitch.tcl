# ============================================================================
# scan_stitch.tcl
# Stitch scan chains by location, one clock each
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Walks back through clock gates, buffers and inverters to the clock port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock == ""} {
    error "scan stitch: no clock port behind [$inst getName]"
  }
  dict lappend flops_by_clock $clock $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain runs out from its ports over the upper half of its flops in
# column serpentine and comes back over the lower half, so that both ends
# lie near the scan pins.
set column_width 4.0
set die          [$block getDieArea]
set scan_origin  [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
if {[info exists ::env(SCAN_ORIGIN_X)]} {
  set scan_origin $::env(SCAN_ORIGIN_X)
}

proc centre {inst dbu} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc serpentine {flops dbu origin column_width outward} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst $dbu] x y
    set column [expr {int(floor(abs($x - $origin) / $column_width))}]
    lappend keyed [list $column $y $inst]
  }
  set columns [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {!$outward} {
    set columns [lreverse $columns]
  }
  set ordered {}
  set step 0
  foreach column $columns {
    set members [lsearch -all -inline -index 0 -integer $keyed $column]
    set direction [expr {$step % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -real -index 1 $direction $members] {
      lappend ordered [lindex $item 2]
    }
    incr step
  }
  return $ordered
}

proc chain_order {flops dbu origin column_width} {
  set by_height [lsort -real [lmap inst $flops {lindex [centre $inst $dbu] 1}]]
  set median [lindex $by_height [expr {[llength $by_height] / 2}]]
  set upper {}
  set lower {}
  foreach inst $flops {
    if {[lindex [centre $inst $dbu] 1] >= $median} {
      lappend upper $inst
    } else {
      lappend lower $inst
    }
  }
  concat [serpentine $upper $dbu $origin $column_width 1] [serpentine $lower $dbu $origin $column_width 0]
}

# ----------------------------------------------------------------------------
# Chains per clock
# ----------------------------------------------------------------------------

set chains_by_clock [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict lappend chains_by_clock $clock $index
}

foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $chains_by_clock $clock]} {
    error "scan stitch: [llength [dict get $flops_by_clock $clock]] flops on $clock and no chain for it"
  }
}

proc connect_input {iterm net} {
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes the tie and buffers that held a scan output before stitching
proc sweep_driver {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] == "INPUT"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out clock flops parity"
puts $report "#   chain stage inversions_from_scan_in flop"

foreach clock [dict keys $chains_by_clock] {
  set indices [lsort -integer [dict get $chains_by_clock $clock]]
  set flops   [dict get $flops_by_clock $clock]

  # Equal shares by position across the die, west to east
  set flops [lsort -real -index 0 [lmap inst $flops {list [lindex [centre $inst $dbu] 0] $inst}]]
  set share [expr {int(ceil([llength $flops] / double([llength $indices])))}]

  set position 0
  foreach index $indices {
    set members [lmap item [lrange $flops $position [expr {$position + $share - 1}]] {lindex $item 1}]
    incr position $share
    set chain [chain_order $members $dbu $scan_origin $column_width]

    # A synchronizer's first stage may go metastable, so it never ends a chain
    while {[llength $chain] > 1 && [string match *first_stage* [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }

    set previous [net_of_port $block "scan_in\[$index\]"]
    foreach inst $chain {
      connect_input [$inst findITerm SI] $previous
      set output [$inst findITerm QN]
      if {[$output getNet] == "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net  [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    sweep_driver $old_net

    # Every SDFH inverts from SI to QN
    set parity [expr {[llength $chain] % 2}]
    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] $clock [llength $chain] $parity"
    set stage 0
    foreach inst $chain {
      incr stage
      puts $report "  $index $stage [expr {$stage % 2}] [$inst getName]"
    }
    puts "scan stitch: chain $index on $clock, [llength $chain] flops, parity $parity"
  }
}

close $report
