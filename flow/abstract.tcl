# ============================================================================
# abstract.tcl
# LEF and timing view of one level at one corner
# ============================================================================

# Written from the placed slice, so that the top can be floorplanned while
# the slice goes on (ideal clocks, placement wires), or from a routed
# level with its extracted SPEF (built clock tree), which the top's routing
# and sign-off, or chip integration, read. Each corner's view is written
# in a session of its own, since a session with several corners gives
# every view the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_DB)

set out $::env(ABSTRACT_DIR)
file mkdir $out
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) != ""}]

# Views of lower levels that the flow's corner lists leave out
set extra ABSTRACT_EXTRA_LIBS_[string toupper $corner]
if {[info exists ::env($extra)]} {
  foreach library $::env($extra) {
    read_liberty -corner $corner $library
  }
}

if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# The input driving cell would be counted into every arc of the view, so
# the constraints are read without it
set source [open $::env(FLOW_SDC)]
set sdc [open $out/view_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc

if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $out/view_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Clock insertion inside the slice
# ----------------------------------------------------------------------------

# The top's tree puts its own registers at the slice pin's arrival plus
# this insertion, so the routed slice's figure is written with its views
if {$routed && [info exists ::env(ABSTRACT_INSERTION)] && $::env(ABSTRACT_INSERTION)} {
  set count 0
  set total 0.0
  set low  ""
  set high ""
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      error "abstract: no core_clk arrival at [get_full_name $pin]"
    }
    incr count
    set total [expr {$total + $arrival}]
    if {$low == "" || $arrival < $low} { set low $arrival }
    if {$high == "" || $arrival > $high} { set high $arrival }
  }
  if {$count == 0} {
    error "abstract: no core_clk sinks"
  }
  set summary [open $out/clock_insertion_$corner.txt w]
  puts $summary "# Clock arrival at the register and SRAM clock pins of $design, ps from the core_clk pin"
  puts $summary "sinks $count"
  puts $summary [format "min %.1f" $low]
  puts $summary [format "mean %.1f" [expr {$total / $count}]]
  puts $summary [format "max %.1f" $high]
  close $summary
}
