# ============================================================================
# ir_context.tcl
# Static drop of one prepared power-grid layout
# ============================================================================

foreach name {IR_LEFS IR_DEF IR_OHMS IR_POWER IR_NETS IR_OUT} {
  if {![info exists ::env($name)]} {
    puts "IR_CONTEXT ERROR $name is not set"
    exit 1
  }
}

if {[catch {

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The technology LEF carries no resistance, so every layer gets one
set stream [open $::env(IR_OHMS)]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 2} continue
  lassign $line layer ohms
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    error "no layer $layer in the technology"
  }
  $found setResistance $ohms
}
close $stream

foreach pair $::env(IR_NETS) {
  lassign [split $pair :] net volts
  if {[$block findNet $net] eq "NULL"} {
    error "no net $net in $::env(IR_DEF)"
  }
  set_pdnsim_net_voltage -net $net -voltage $volts
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

set watts [dict create]
set stream [open $::env(IR_POWER)]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name value
  dict set watts $name $value
}
close $stream

set matched 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set value [dict get $watts $name]
    psm::set_inst_power $inst [sta::cmd_scene] $value
    incr matched
    set total [expr {$total + $value}]
  }
}
puts [format "IR_CONTEXT POWER %d of %d names matched, %.9e W" \
  $matched [dict size $watts] $total]

# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------

# Sources are the block pins of each net, which the preparing script
# has set to the feed points
foreach pair $::env(IR_NETS) {
  lassign [split $pair :] net volts
  set start [clock seconds]
  analyze_power_grid -net $net -source_type FULL \
    -voltage_file $::env(IR_OUT)/$net.voltage.csv
  puts "IR_CONTEXT SOLVED $net [expr {[clock seconds] - $start}] s"
}

} error]} {
  puts "IR_CONTEXT ERROR $error"
  exit 1
}
puts "IR_CONTEXT DONE"
