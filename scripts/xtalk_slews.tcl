# ============================================================================
# xtalk_slews.tcl
# Fastest driver slews and constant nets of one scene
# ============================================================================

set level      $::env(GLITCH_LEVEL)
set out_path   $::env(GLITCH_SLEWS)
set scripts    [file dirname [info script]]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$level == "flat"} {
  source [file join $scripts flat_read.tcl]
} else {
  set corner       $::env(FLAT_CORNER)
  set mode         $::env(FLAT_MODE)
  set scene        ${corner}_$mode
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set constraints  [file normalize $scripts/../constraints]
  if {$corner ni {slow fast} || $mode ni {func scan_shift} || $level ni {slice top}} {
    error "xtalk slews: no scene $level $scene"
  }

  set corner_tag [dict get {slow SS fast FF} $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                    OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                    SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $flavour $corner_tag]
    }
  }

  if {$level == "slice"} {
    foreach path $::env(FLAT_SRAM_LIBS) {
      read_liberty $path
    }
    set design ormara_slice
    set netlist $::env(FLAT_SLICE_NETLIST)
    set spef $::env(FLAT_SLICE_SPEF)
  } else {
    read_liberty $::env(GLITCH_SLICE_LIB)
    set design ormara_mc
    set netlist $::env(FLAT_TOP_NETLIST)
    set spef $::env(FLAT_TOP_SPEF)
  }
  read_verilog $netlist
  link_design $design
  read_spef $spef

  # Loads set by the constraints need the parasitics read once more
  set ::clock_tree_built 1
  read_sdc $constraints/${design}_$mode.sdc
  if {$level == "slice"} {
    set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
  }
  read_spef $spef
}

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

puts "xtalk slews: $level $scene $count drivers, $timed with a slew"
if {$timed == 0} {
  puts "xtalk slews: $level $scene FAIL"
  exit 1
}
puts "xtalk slews: $level $scene PASS"
