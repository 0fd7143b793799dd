# ============================================================================
# channel_review.tcl
# Global-route demand in the slice's SRAM channels
# ============================================================================

read_db $::env(CHANNEL_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid == "NULL"} {
  error "channel review: $::env(CHANNEL_DB) holds no global route"
}

set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {M2 M3 M4 M5 M6}

# ----------------------------------------------------------------------------
# Channels between the row SRAMs
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set row_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $row_boxes] != 5} {
  error "channel review: [llength $row_boxes] row SRAMs, expected 5"
}
set row_boxes  [lsort -integer -index 0 $row_boxes]
set row_bottom [lindex $row_boxes 0 1]
set row_top    [lindex $row_boxes 0 3]
set mouth_top  [expr {$row_top + 4 * $dbu}]

# A gap under 8 um is a seam between abutted SRAMs. The channels are
# named west to east.
set channels {}
set left [$core xMin]
foreach box [concat $row_boxes [list [list [$core xMax] 0 [$core xMax] 0]]] {
  if {[lindex $box 0] - $left >= 8 * $dbu} {
    lappend channels [list $left [lindex $box 0]]
  }
  set left [lindex $box 2]
}
if {[llength $channels] != 3} {
  error "channel review: [llength $channels] channels, expected 3"
}
set names {outer second third}

# ----------------------------------------------------------------------------
# Height bands and GCell lookup
# ----------------------------------------------------------------------------

# The flipped SRAMs have their control and address pins in the lowest
# 6 um, the write data from 8.2 to 44.8 um and the read data from 47.4 um
# up. The mouth band is the first 4 um of the band above the row.
proc band_of {y} {
  upvar #0 row_bottom bottom row_top top dbu dbu
  set height [expr {($y - $bottom) / double($dbu)}]
  if {$y >= $top} {
    return mouth
  }
  if {$height < 8.0} {
    return control
  }
  if {$height < 46.6} {
    return write
  }
  return read
}

proc gcell_index {edges value} {
  set index 0
  foreach edge $edges {
    if {$edge > $value} {
      return [expr {$index - 1}]
    }
    incr index
  }
  return [expr {$index - 1}]
}

# ----------------------------------------------------------------------------
# Demand per channel, band and layer
# ----------------------------------------------------------------------------

set report [open $::env(CHANNEL_REPORT) w]
puts $report [format "%-8s %-8s %-5s %9s %9s %7s %8s %8s" \
  channel band layer capacity usage use% over max%]

foreach span $channels name $names {
  lassign $span left right
  set first_x [gcell_index $grid_x $left]
  set last_x  [gcell_index $grid_x [expr {$right - 1}]]
  set first_y [gcell_index $grid_y $row_bottom]
  set last_y  [gcell_index $grid_y [expr {$mouth_top - 1}]]
  puts [format "channel review: %-6s %.2f to %.2f um, gcell columns %d to %d" \
    $name [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $first_x $last_x]

  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    foreach band {control write read mouth all} {
      set capacity($band) 0
      set usage($band)    0
      set over($band)     0
      set worst($band)    0.0
    }
    for {set y $first_y} {$y <= $last_y} {incr y} {
      set band [band_of [lindex $grid_y $y]]
      for {set x $first_x} {$x <= $last_x} {incr x} {
        set cap [$grid getCapacity $layer $x $y]
        set use [$grid getUsage $layer $x $y]
        foreach key [list $band all] {
          set capacity($key) [expr {$capacity($key) + $cap}]
          set usage($key)    [expr {$usage($key) + $use}]
          if {$use > $cap} {
            incr over($key)
          }
          if {$cap > 0} {
            set worst($key) [expr {max($worst($key), 100.0 * $use / $cap)}]
          } elseif {$use > 0} {
            set worst($key) 999.0
          }
        }
      }
    }
    foreach band {control write read mouth all} {
      set share [expr {$capacity($band) > 0 ? 100.0 * $usage($band) / $capacity($band) : 0.0}]
      puts $report [format "%-8s %-8s %-5s %9.0f %9.0f %7.1f %8d %8.0f" \
        $name $band $layer_name $capacity($band) $usage($band) $share $over($band) $worst($band)]
    }
  }
}

# ----------------------------------------------------------------------------
# GCells over capacity
# ----------------------------------------------------------------------------

# A GCell within 1 um of a channel, up to the mouth band, counts to that
# channel, so that the pin edges and mouth corners are not lost to the band
puts $report ""
puts $report [format "%-5s %8s %8s %5s %5s %s" layer x_um y_um cap use place]
set count 0
foreach layer_name $layers {
  set layer [$tech findLayer $layer_name]
  for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
    for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
      set cap [$grid getCapacity $layer $x $y]
      set use [$grid getUsage $layer $x $y]
      if {$use <= $cap} {
        continue
      }
      set place band
      foreach span $channels name $names {
        if {[lindex $grid_x $x] >= [lindex $span 0] - $dbu && [lindex $grid_x $x] < [lindex $span 1] + $dbu
            && [lindex $grid_y $y] < $mouth_top} {
          set place "$name [band_of [lindex $grid_y $y]]"
        }
      }
      puts $report [format "%-5s %8.2f %8.2f %5.0f %5.0f %s" $layer_name \
        [expr {[lindex $grid_x $x] / double($dbu)}] [expr {[lindex $grid_y $y] / double($dbu)}] $cap $use $place]
      incr count
    }
  }
}
puts $report "full gcells $count"
close $report
puts "channel review: $count gcells over capacity, report $::env(CHANNEL_REPORT)"

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Taps and end caps are left out, and hold buffers go by the repair's
# instance names
set cells 0
set holds 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match hold* [$inst getName]]} {
    incr holds
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts [format "channel review: %d instances, %d standard cells, %d hold buffers, cell area %.1f um2" \
  [llength [$block getInsts]] $cells $holds $area]

# ----------------------------------------------------------------------------
# Use map
# ----------------------------------------------------------------------------

# Use in percent per GCell, vertical layers first, then horizontal. Over a
# macro M2 to M4 are blocked and read as full, so only M5 and M6 count.
if {[info exists ::env(CHANNEL_MAP)] && $::env(CHANNEL_MAP) != ""} {
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set columns [expr {[llength $grid_x] - 1}]
  set rows    [expr {[llength $grid_y] - 1}]
  set map [open $::env(CHANNEL_MAP) w]
  puts $map "$columns $rows"
  foreach group {{M3 M5} {M2 M4 M6}} over_macro {M5 M6} {
    for {set y 0} {$y < $rows} {incr y} {
      set centre_y [expr {([lindex $grid_y $y] + [lindex $grid_y [expr {$y + 1}]]) / 2}]
      set line {}
      for {set x 0} {$x < $columns} {incr x} {
        set centre_x [expr {([lindex $grid_x $x] + [lindex $grid_x [expr {$x + 1}]]) / 2}]
        set counted $group
        foreach box $macro_boxes {
          lassign $box x0 y0 x1 y1
          if {$centre_x > $x0 && $centre_x < $x1 && $centre_y > $y0 && $centre_y < $y1} {
            set counted $over_macro
          }
        }
        set cap 0
        set use 0
        foreach layer_name $counted {
          set layer [$tech findLayer $layer_name]
          set cap [expr {$cap + [$grid getCapacity $layer $x $y]}]
          set use [expr {$use + [$grid getUsage $layer $x $y]}]
        }
        lappend line [expr {$cap > 0 ? int(100.0 * $use / $cap) : 100}]
      }
      puts $map [join $line " "]
    }
  }
  close $map
  puts "channel review: use map $::env(CHANNEL_MAP)"
}
