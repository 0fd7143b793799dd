# ============================================================================
# macros.tcl
# Slice SRAM row, colour-table macro and channel mouths
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Find the SRAMs
# ----------------------------------------------------------------------------

set data_srams  {}
set tag_srams   {}
set table_srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    fakeram_256x128 {
      if {[string match -nocase *tag* [$inst getName]]} {
        lappend tag_srams $inst
      } else {
        lappend data_srams $inst
      }
    }
    fakeram7_64x28 {
      lappend table_srams $inst
    }
  }
}

if {[llength $data_srams] != 4 || [llength $tag_srams] != 1 || [llength $table_srams] != 1} {
  error "macros: expected 4 data, 1 tag and 1 colour-table SRAM, found\
    [llength $data_srams], [llength $tag_srams] and [llength $table_srams]"
}

# Way order follows the instance names
set data_srams [lmap item [lsort -dictionary -index 0 [lmap inst $data_srams {
  list [$inst getName] $inst}]] {lindex $item 1}]
set tag_sram   [lindex $tag_srams 0]
set table_sram [lindex $table_srams 0]

# ----------------------------------------------------------------------------
# Macro row along the south core edge
# ----------------------------------------------------------------------------

# The kit's 256x128 has every signal pin on its west edge, with the read
# data in the lowest 37 um and the clock at the top. MX keeps the pins west
# and R180 turns them east, both with the read data at the top of the
# channel, next to the band.
#
# The outer channel serves D0 alone and keeps 10 um. The other two each face
# two SRAMs, with twice the pins, mouth nets and hold buffers, so they share
# what the row leaves.
set sram_width     [expr {[[$tag_sram getMaster] getWidth] / double($dbu)}]
set sram_height    [expr {[[$tag_sram getMaster] getHeight] / double($dbu)}]
set outer_channel  10.08
set shared_channel [expr {($core_right - $core_left - 5 * $sram_width - $outer_channel) / 2.0}]

set row_order [list \
  $outer_channel \
  [lindex $data_srams 0] MX \
  [lindex $data_srams 1] R180 \
  $shared_channel \
  $tag_sram              MX \
  [lindex $data_srams 2] R180 \
  $shared_channel \
  [lindex $data_srams 3] MX]

set x $core_left
set channel_spans {}
for {set index 0} {$index < [llength $row_order]} {incr index} {
  set item [lindex $row_order $index]
  if {[string is double $item]} {
    lappend channel_spans [list $x [expr {$x + $item}]]
    set x [expr {$x + $item}]
    continue
  }
  set orientation [lindex $row_order [incr index]]
  place_macro -macro_name [$item getName] -location [list $x $core_bottom] -orientation $orientation
  set x [expr {$x + $sram_width}]
}

set row_top [expr {$core_bottom + $sram_height}]
puts [format "macros: channels %.3f and %.3f um, row top %.3f um" $outer_channel $shared_channel $row_top]

# ----------------------------------------------------------------------------
# Colour-table macro at the west end of the band
# ----------------------------------------------------------------------------

# The band is the east-west route of the slice, and a macro inside it
# leaves only M6 for the wires that cross it. At the west core edge, beside
# the configuration pins and clear of the outer channel's mouth, it faces
# east toward the set add and the tag SRAM address.
set core_top     [expr {[$core yMax] / double($dbu)}]
set table_height [expr {[[$table_sram getMaster] getHeight] / double($dbu)}]
set table_bottom [expr {$row_top + ($core_top - $row_top - $table_height) / 2.0}]
place_macro -macro_name [$table_sram getName] -location [list $core_left $table_bottom] -orientation MY

foreach inst [list {*}$data_srams $tag_sram $table_sram] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# Every SRAM pin net leaves its channel through the mouth into the band.
# The global placer keeps cells out of a soft blockage over the channel's
# top 10 um and the band's edge, which leaves tracks free for those nets.
# It also lifts the read data's merge between channels into the band, where
# it crosses on M2, M4 and M6 instead of over the SRAMs on M6 alone. A
# partial blockage would also hold the taps and end caps of the rows, which
# the legality check then flags.
set mouth_below 10.0
set mouth_above 4.0
foreach span $channel_spans {
  lassign $span left right
  create_blockage -region [list $left [expr {$row_top - $mouth_below}] \
    $right [expr {$row_top + $mouth_above}]] -soft
}
