# ============================================================================
# synth_units.tcl
# gatesyn top synthesis grouped by unit, with setting trials
# ============================================================================

# Words as for synth.tcl. SYNTH_TRIAL names the settings changed from the
# release; the project script itself is sourced below, so that every other
# setting stays exactly as released.
set trial [expr {[info exists ::env(SYNTH_TRIAL)] ? $::env(SYNTH_TRIAL) : "project"}]
set out_dir [lindex $argv 1]

set units {
  request_steer skid_buffer response_collect merge_chain round_robin_arbiter
  axi_manager migration_sequencer ring_node config_regs reset_tree
}

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------

set changes [dict create \
  project   {} \
  borders   {borders} \
  polarity  {same_polarity} \
  arms      {needed_arms} \
  policy    {register_policy} \
  kept      {keep_registers} \
  registers {register_policy keep_registers} \
  gates     {gate_dont_touch} \
  relaxed   {needed_arms register_policy keep_registers} \
  open      {same_polarity needed_arms register_policy keep_registers}]
if {![dict exists $changes $trial]} {
  error "unknown trial $trial, one of [dict keys $changes]"
}
set wanted [dict get $changes $trial]
set applied {}

# Every module is kept but optimised across its borders, which gives the
# flat netlist with each cell grouped under its unit. The borders trial
# keeps the units' borders closed instead.
if {"borders" in $wanted} {
  set_keep_hierarchy $units
  lappend applied borders
} else {
  set_keep_hierarchy -all -across
}

rename set_design_rules project_set_design_rules
proc set_design_rules {args} {
  global wanted applied
  foreach {flag change} {-same_polarity same_polarity -needed_arms needed_arms} {
    if {$change in $wanted && $flag in $args} {
      set args [lsearch -all -inline -not -exact $args $flag]
      lappend applied $change
    }
  }
  project_set_design_rules {*}$args
}

rename set_register_policy project_set_register_policy
proc set_register_policy {args} {
  global wanted applied
  if {"register_policy" in $wanted && [lindex $args end] eq "keep"} {
    set args [lreplace $args end end free]
    lappend applied register_policy
  }
  project_set_register_policy {*}$args
}

rename set_keep_registers project_set_keep_registers
proc set_keep_registers {args} {
  global wanted applied
  if {"keep_registers" in $wanted} {
    lappend applied keep_registers
    return
  }
  project_set_keep_registers {*}$args
}

rename set_dont_touch project_set_dont_touch
proc set_dont_touch {args} {
  global wanted applied
  if {"gate_dont_touch" in $wanted} {
    lappend applied gate_dont_touch
    return
  }
  project_set_dont_touch {*}$args
}

# ----------------------------------------------------------------------------
# Project synthesis
# ----------------------------------------------------------------------------

source tools/synth.tcl

# A trial whose setting the project script no longer makes is no trial
foreach change $wanted {
  if {$change ni $applied} {
    error "trial $trial: the project script never made the setting $change"
  }
}

# ----------------------------------------------------------------------------
# Outputs by unit
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/units.v
report_cell_usage -flat > $out_dir/cells_flat.txt
set record [open $out_dir/trial.txt w]
puts $record "trial $trial"
puts $record "changed [expr {[llength $applied] ? [lsort -unique $applied] : "nothing"}]"
close $record
