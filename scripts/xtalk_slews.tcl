# ============================================================================
# xtalk_slews.tcl
# Fastest driver slews and constant nets of one scene
# ============================================================================

# The level is read as the crosstalk check reads it in its nominal view
# (xtalk_read.tcl, from the XTALK_* and FLAT_* variables), every coupling
# grounded once. GLITCH_SLEWS names the table that this writes.
set ::env(XTALK_VIEW) nominal
source [file join [file dirname [info script]] xtalk_read.tcl]
set out_path $::env(GLITCH_SLEWS)

# ----------------------------------------------------------------------------
# Driver pins
# ----------------------------------------------------------------------------

# One row per driver, which names its net in the parasitics. A pin that
# the mode holds constant never switches, so it is no aggressor.
set drivers [get_pins -hierarchical * -filter "direction == output && is_hierarchical == 0"]
set ports [lmap port [get_ports -filter "direction == input"] {sta::get_port_pin $port}]

set stream [open $out_path.new w]
puts $stream "driver\tslew_rise_ps\tslew_fall_ps\tconstant"
set count 0
set timed 0
foreach pin [concat $drivers $ports] {
  set rise [get_property $pin slew_min_rise]
  set fall [get_property $pin slew_min_fall]
  set value [sta::pin_sim_logic_value $pin]
  set constant [expr {$value in {0 1} ? $value : "-"}]
  puts $stream "[get_full_name $pin]\t$rise\t$fall\t$constant"
  incr count
  if {[string is double -strict $rise] && $rise > 0} {
    incr timed
  }
}
close $stream
file rename -force $out_path.new $out_path

puts "xtalk slews: $scene $count drivers, $timed with a slew"
if {$timed == 0} {
  puts "xtalk slews: $scene FAIL"
  exit 1
}
puts "xtalk slews: $scene PASS"
