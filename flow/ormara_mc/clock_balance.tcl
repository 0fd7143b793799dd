# ============================================================================
# clock_balance.tcl
# One clock arrival window for the slices' and the top's registers, then
# timing repair behind the built tree
# ============================================================================

# The slices' registers are clocked at the slice pin's arrival plus the
# routed slice's own insertion, which its views carry in a file of their
# own; the top's registers at the tap's arrival plus the builder's tree.
# The two windows are centred on each other at the slow corner by a chain
# of buffers ahead of whichever side comes early: ahead of the tap, or
# between the trunk's last stage and the H-tree.

global block db dbu log figures delay_master

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock wires run on the upper layers, not at the platform's 51 ohm/um
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
estimate_parasitics -placement

set review $::env(REPORTS_DIR)/clock_balance
file mkdir $review
set log [open $review/balance.txt w]
proc say {text} {
  global log
  puts "clock balance: $text"
  puts $log $text
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

set insertion_file $::env(SLICE_VIEW_DIR)/clock_insertion_slow.txt
if {![file exists $insertion_file]} {
  error "clock balance: no slice insertion figures in $insertion_file"
}
set figures [dict create]
foreach line [split [string trim [read [set handle [open $insertion_file]]]] \n] {
  if {[string match #* $line]} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "clock balance: unread line in $insertion_file: $line"
  }
  dict set figures [lindex $line 0] [lindex $line 1]
}
close $handle
foreach key {min max} {
  if {![dict exists $figures $key]} {
    error "clock balance: no $key in $insertion_file"
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "clock balance: no core_clk arrival at [get_full_name $pin]"
  }
  return $value
}

# Returns {slice_low slice_high top_low top_high}
proc windows {} {
  global figures
  set slice_low ""
  set slice_high ""
  set top_low ""
  set top_high ""
  foreach pin [get_pins u_slice*/core_clk] {
    set time [arrival $pin]
    set low  [expr {$time + [dict get $figures min]}]
    set high [expr {$time + [dict get $figures max]}]
    if {$slice_low == "" || $low < $slice_low} { set slice_low $low }
    if {$slice_high == "" || $high > $slice_high} { set slice_high $high }
  }
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[string match u_slice* [get_full_name $pin]]} {
      continue
    }
    set time [arrival $pin]
    if {$top_low == "" || $time < $top_low} { set top_low $time }
    if {$top_high == "" || $time > $top_high} { set top_high $time }
  }
  if {$slice_low == "" || $top_low == ""} {
    error "clock balance: sinks missing at a level"
  }
  return [list $slice_low $slice_high $top_low $top_high]
}

proc shift {window} {
  lassign $window slice_low slice_high top_low top_high
  return [expr {(($slice_low + $slice_high) - ($top_low + $top_high)) / 2.0}]
}

proc show {label window} {
  lassign $window slice_low slice_high top_low top_high
  say [format "%-8s slices %.1f to %.1f ps, top %.1f to %.1f ps, all %.1f to %.1f ps (spread %.1f)" \
    $label $slice_low $slice_high $top_low $top_high \
    [expr {min($slice_low, $top_low)}] [expr {max($slice_high, $top_high)}] \
    [expr {max($slice_high, $top_high) - min($slice_low, $top_low)}]]
}

# ----------------------------------------------------------------------------
# Delay chain
# ----------------------------------------------------------------------------

set delay_master [$db findMaster $::env(TOP_DELAY_BUFFER)]
if {$delay_master == "NULL"} {
  error "clock balance: no cell $::env(TOP_DELAY_BUFFER)"
}

# Puts a buffer ahead of the given input pins, which share one net, beside
# the first of them, and returns it
proc insert_ahead {name iterms} {
  global block delay_master
  set net [[lindex $iterms 0] getNet]

  # The trunk's nets are kept from the repairs, and opened for this edit
  unset_dont_touch [get_nets [$net getName]]
  set inst [odb::dbInst_create $block $delay_master $name]
  set location [[[lindex $iterms 0] getInst] getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach iterm $iterms {
    set load [[$iterm getInst] getName]
    unset_dont_touch [get_cells $load]
    $iterm disconnect
    $iterm connect $out
    set_dont_touch [get_cells $load]
  }
  if {[$net getName] != "clk_top_tap_out"} {
    set_dont_touch [get_nets [$net getName]]
  }
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets ${name}_out]
  return $inst
}

# The window to move is the early one: the top's at the tap, the slices'
# at the H-tree's first level
set tap_input [[$block findInst clk_top_tap] findITerm A]
set tree_inputs [list [[$block findInst clk_htree_1w] findITerm A] [[$block findInst clk_htree_1e] findITerm A]]

set window [windows]
show before $window
set ranked {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {![string match u_slice* [get_full_name $pin]]} {
    lappend ranked [list [arrival $pin] [get_full_name $pin]]
  }
}
set ranked [lsort -real -index 0 $ranked]
foreach item [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
  say [format "  top sink %.1f ps %s" {*}$item]
}
set tolerance $::env(TOP_BALANCE_TOLERANCE)
set limit     $::env(TOP_BALANCE_LIMIT)
set count 0
while {abs([shift $window]) > $tolerance && $count < $limit} {
  set before [shift $window]
  if {$before > 0} {
    set inputs [list $tap_input]
    set side top
  } else {
    set inputs $tree_inputs
    set side slices
  }
  set name clk_balance_$count
  insert_ahead $name $inputs
  estimate_parasitics -placement
  set window [windows]
  set after [shift $window]
  say [format "buffer %d ahead of the %s: shift %.1f ps to %.1f ps" $count $side $before $after]
  incr count
  if {($before > 0) != ($after > 0)} {
    break
  }
}
show after $window
if {abs([shift $window]) > $tolerance} {
  say [format "windows still %.1f ps apart after %d buffers" [shift $window] $count]
}
close $log

# ----------------------------------------------------------------------------
# Scan order and timing repair behind the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. cts_repair.tcl]
