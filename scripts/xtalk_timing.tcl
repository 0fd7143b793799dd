# ============================================================================
# xtalk_timing.tcl
# Slack and switching windows of one crosstalk view
# ============================================================================

source [file join [file dirname [info script]] xtalk_read.tcl]

file mkdir $work

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------

if {$view == "nominal"} {
  set lines {}
  foreach clock [lsort [array names ::reference_pin]] {
    set pin $::reference_pin($clock)
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "xtalk timing: no clock arrival at the reference of $clock"
    }
    lappend lines "# [get_full_name $pin]"
    lappend lines "set ::reference_arrival($clock,max) $late"
    lappend lines "set ::reference_arrival($clock,min) $early"
  }
  if {[llength $lines] == 0} {
    error "xtalk timing: the constraints chose no reference register"
  }
  set stream [open $reference_file w]
  puts $stream [join $lines \n]
  close $stream
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]

report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock -digits 1 \
  > $work/setup_$view.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock -digits 1 \
  > $work/hold_$view.rpt

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every leaf pin and port with its slack, arrival and slew, which give the
# switching windows and each net's slack in the report
if {$view == "converted"} {
  set pin_objects [get_ports *]
} else {
  set pin_objects [concat [get_ports *] [get_pins -hierarchical * -filter "is_hierarchical == 0"]]
}
set stream [open $work/pins_$view.tsv w]
puts $stream "# period [join [lmap clock [all_clocks] {list [get_name $clock] [get_property $clock period]}] { }]"
set properties {direction slack_max slack_min arrival_min_rise arrival_max_rise
                arrival_min_fall arrival_max_fall slew_max_rise slew_max_fall}
set clock_inverters 0
foreach object $pin_objects {
  set values [lmap property $properties {get_property $object $property}]
  set network [lmap clock [get_property $object clocks] {get_name $clock}]
  set clocks [lsort -unique [concat $network [lmap clock [get_property $object clock_domains] {get_name $clock}]]]
  puts $stream [join [concat [list [get_full_name $object] [join $clocks ,] [expr {[llength $network] > 0}]] $values] \t]
  if {[llength $network] > 0 && [lindex $values 0] == "output" && ![get_property $object is_port]
      && [string match -nocase *INV* [get_property [get_property $object instance] ref_name]]} {
    incr clock_inverters
  }
}

# A clock net's falling edge reaches no register as an active edge where
# the trees hold no inverter, which the window view relies on
puts $stream "# clock_inverters $clock_inverters"
close $stream

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "xtalk timing: %s %s setup %s ps hold %s ps" $scene $view \
  {*}[lmap value [list $setup_slack $hold_slack] {
    expr {[string is double -strict $value] && abs($value) < 1e9 ? [format %.1f $value] : "none"}
  }]]
foreach name {setup hold} value [list $setup_slack $hold_slack] {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    puts "xtalk timing: $scene $view no $name slack was found"
    exit 1
  }
}
puts "xtalk timing: $scene $view DONE"
