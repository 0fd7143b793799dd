# ============================================================================
# clock_trunk.tcl
# Core clock trunk and H-tree to the slice clock pins, ahead of the tree
# ============================================================================

# The core clock enters within 5 um of the southwest corner. A trunk of
# buffers runs north up the west strip to the spine's centre line and east
# along it to the centre of the slice array. There an H-tree of three
# levels of buffers at equal spacing feeds the eight slice clock pins at
# equal wire length, and a tap buffer feeds the top's own registers, whose
# tree the tree builder makes from that tap. All positions come from the
# placed slices' clock pins and the clock port, so the trunk follows the
# floorplan. The trunk and H-tree nets get double width and spacing and
# the M6 to M7 layers (by a script that the flow names), and the builder
# and repairs leave their cells alone.

# Hooks are sourced inside a procedure, so what the procedures below share
# is global
global block db dbu buffer_master trunk_nets trunk_cells

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]

set buffer_name    $::env(TOP_CLOCK_BUFFER)
set buffer_master  [$db findMaster $buffer_name]
if {$buffer_master == "NULL"} {
  error "clock trunk: no cell $buffer_name"
}
set trunk_spacing $::env(TOP_TRUNK_SPACING)

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Root and slice pins
# ----------------------------------------------------------------------------

set root_net [[$block findBTerm core_clk] getNet]
if {$root_net == "NULL"} {
  error "clock trunk: core_clk has no net"
}
set root_box [[$block findBTerm core_clk] getBBox]
set root_x [um [expr {([$root_box xMin] + [$root_box xMax]) / 2}]]
set root_y [um [expr {([$root_box yMin] + [$root_box yMax]) / 2}]]

# Slice pins and the top's own sinks on the port's net
set slice_pins {}
set top_sinks  {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] != "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] == "ormara_slice"} {
    lappend slice_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $slice_pins] != 8} {
  error "clock trunk: expected 8 slice clock pins on core_clk, found [llength $slice_pins]"
}
if {[llength $top_sinks] == 0} {
  error "clock trunk: no top sinks on core_clk"
}

# Pin centres, keyed by slice name
set pin_x [dict create]
set pin_y [dict create]
foreach iterm $slice_pins {
  set box [$iterm getBBox]
  set name [[$iterm getInst] getName]
  dict set pin_x $name [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set pin_y $name [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns west to east: each holds a south and a north slice whose pins
# share an x and face each other across the spine
set columns {}
foreach south {u_slice0 u_slice1 u_slice2 u_slice3} north {u_slice4 u_slice5 u_slice6 u_slice7} {
  if {![dict exists $pin_x $south] || ![dict exists $pin_x $north]} {
    error "clock trunk: slices $south and $north not both on core_clk"
  }
  if {abs([dict get $pin_x $south] - [dict get $pin_x $north]) > 0.5} {
    error "clock trunk: $south and $north pins are not in one column"
  }
  lappend columns [list [dict get $pin_x $south] $south $north]
}
set spine_y [expr {([dict get $pin_y u_slice0] + [dict get $pin_y u_slice4]) / 2.0}]
set column_x [lmap column $columns {lindex $column 0}]
set half_w   [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set half_e   [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]
set centre_x [expr {($half_w + $half_e) / 2.0}]

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

set trunk_nets {}
set trunk_cells {}

proc add_buffer {name x y input_net} {
  global block buffer_master trunk_nets trunk_cells dbu
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lappend trunk_nets  ${name}_out
  lappend trunk_cells $name
  return $net
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# North along the west strip's centre line, then east along the spine's
# centre line, with a buffer at least every trunk_spacing um
set strip_x [expr {$::env(TOP_WEST_STRIP) / 2.0}]
set leg_north [expr {$spine_y - $root_y}]
set leg_east  [expr {$centre_x - $strip_x}]
set length    [expr {abs($root_x - $strip_x) + $leg_north + $leg_east}]
set stages    [expr {int(ceil($length / $trunk_spacing))}]
set step      [expr {$length / $stages}]

set net $root_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  # Distance along the trunk; the first buffer stands beside the port
  set along [expr {$stage == 0 ? 2.0 : $stage * $step}]
  set along [expr {$along - abs($root_x - $strip_x)}]
  if {$along <= $leg_north} {
    set x $strip_x
    set y [expr {$root_y + max($along, 2.0)}]
  } else {
    set x [expr {$strip_x + $along - $leg_north}]
    set y $spine_y
  }
  set net [add_buffer clk_trunk_$stage $x $y $net]
}
set centre_net $net

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------

# Level 1 halfway from the centre to each half's centre, level 2 at the
# half's centre, level 3 on each column, which drives its two slice pins
set level1_w [add_buffer clk_htree_1w [expr {($centre_x + $half_w) / 2.0}] $spine_y $centre_net]
set level1_e [add_buffer clk_htree_1e [expr {($centre_x + $half_e) / 2.0}] $spine_y $centre_net]
set level2_w [add_buffer clk_htree_2w $half_w $spine_y $level1_w]
set level2_e [add_buffer clk_htree_2e $half_e $spine_y $level1_e]

set column_index 0
foreach column $columns {
  lassign $column x south north
  set parent [expr {$column_index < 2 ? $level2_w : $level2_e}]
  set net [add_buffer clk_htree_3c$column_index $x $spine_y $parent]
  foreach slice [list $south $north] {
    move_load [[$block findInst $slice] findITerm core_clk] $net
  }
  incr column_index
}

# ----------------------------------------------------------------------------
# Tap for the top's own registers
# ----------------------------------------------------------------------------

set tap_net [add_buffer clk_top_tap $centre_x $spine_y $centre_net]
foreach iterm $top_sinks {
  move_load $iterm $tap_net
}

puts [format "clock trunk: %d trunk stages of %.1f um over %.1f um, centre (%.2f, %.2f)" \
  [expr {$stages + 1}] $step $length $centre_x $spine_y]
puts [format "clock trunk: H-tree halves at x %.2f and %.2f, columns at %s" \
  $half_w $half_e [join [lmap x $column_x {format %.2f $x}] " "]]
puts "clock trunk: [llength $top_sinks] top sinks moved to the tap"

# ----------------------------------------------------------------------------
# Rules for the hand-built cells and nets
# ----------------------------------------------------------------------------

create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
  if {$name == "clk_top_tap_out"} {
    continue
  }
  assign_ndr -ndr clock_trunk -net $name
}
set ::trunk_routed_nets [lsearch -all -inline -not $trunk_nets clk_top_tap_out]
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
  source $::env(TRUNK_ROUTING_TCL)
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lsearch -all -inline -not $trunk_nets clk_top_tap_out]]

# ----------------------------------------------------------------------------
# Trees behind the clock gates
# ----------------------------------------------------------------------------

# The builder makes trees only on the nets it is given, and would buffer
# the trunk again without a list. Nets behind the clock gates are built
# first, deepest first, so that the tap's tree then counts the time behind
# each gate and balances gated registers against free ones. Built in one
# call, the gated nets got their trees after the tap's, about 80 ps later
# than its free registers.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out != "NULL"} {
        set found [concat [gated_nets $out] [list [$out getName]] $found]
      }
    }
  }
  return $found
}

set ring_net [[$block findBTerm ring_clk] getNet]
set gated [concat [gated_nets $tap_net] [gated_nets $ring_net]]
puts "clock trunk: [llength $gated] nets behind clock gates"
if {[llength $gated] > 0} {
  clock_tree_synthesis {*}$::env(TOP_CTS_ARGS) -clk_nets $gated
}

# The tap's tree and the ring clock's follow in the flow's own call
set ::env(CTS_ARGS) [concat $::env(TOP_CTS_ARGS) [list -clk_nets [list [$tap_net getName] [$ring_net getName]]]]
