# ============================================================================
# scan_swap.tcl
# Replace every plain flop by its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port == "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Flops by kind
set plain_flops {}
set reset_flops {}
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[0-9]_} $master_name]} {
    lappend plain_flops $inst
  } elseif {[regexp {^DFFASRHQN} $master_name]} {
    lappend reset_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend unscannable "[$inst getName] ($master_name)"
  }
}

# The kit's only asynchronous flop serves the reset synchronizers, which stay off the chains
if {[llength $unscannable] > 0} {
  error "scan swap: [llength $unscannable] flops have no scan twin: [lrange $unscannable 0 9]"
}

# Swap by rebuilding the instance, since odb swaps only masters with equal pins
foreach inst $plain_flops {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master == "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$flavour"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

puts "scan swap: [llength $plain_flops] flops to SDFH, [llength $reset_flops] reset synchronizer flops left plain"
