# ============================================================================
# route_channel.tcl
# Double spacing for the host port wires
# ============================================================================

# The request and response wires run 130 um down the north row's centre
# channel side by side, and all of them switch in the same cycle, so each
# one's neighbours are its aggressors. Under the crosstalk bound the
# response outputs and request inputs missed setup and hold by up to 60 ps.
# Double spacing on these nets halves their couplings at the cost of
# tracks in the channel, which has three times the tracks they need.
set channel_ports [get_ports {req_valid req_data[*] req_ready resp_valid resp_data[*] resp_ready}]
if {[llength $channel_ports] != 164} {
  error "channel: [llength $channel_ports] host ports, 164 expected"
}

create_ndr -name host_channel -spacing *2
set channel_nets {}
set output_nets {}
foreach port $channel_ports {
  set net [get_nets -of_objects $port]
  lappend channel_nets [get_name $net]
  set output [expr {[get_property $port direction] == "output"}]
  if {$output} {
    lappend output_nets [get_name $net]
  }

  # The port buffer's other net carries the rest of the way down
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_property $pin instance]
    if {![regexp {^(input|output)[0-9]+$} [get_name $cell]]} {
      continue
    }
    foreach other [get_pins -of_objects $cell -filter "direction != [get_property $pin direction]"] {
      set other_net [get_nets -quiet -of_objects $other]
      if {$other_net != ""} {
        lappend channel_nets [get_name $other_net]
        if {$output} {
          lappend output_nets [get_name $other_net]
        }
      }
    }
  }
}
set channel_nets [lsort -unique $channel_nets]
foreach name $channel_nets {
  assign_ndr -ndr host_channel -net $name
}
puts "channel: double spacing on [llength $channel_nets] nets of the 164 host ports"

# Each of these wires runs half the channel beside a hundred that switch
# with it, so under the crosstalk bound an INVx2 and a BUFx2 in line took
# 390 ps to a response pin. The output wires' drivers get at least six
# times the unit drive, in their own threshold voltage. The request
# inputs met setup under the bound as they were, and stronger drivers
# there cost hold cells at the port registers.
set channel_sized 0
foreach name [lsort -unique $output_nets] {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {$driver == ""} {
    continue
  }
  set cell [get_property $driver instance]
  if {[regexp {^(BUF|INV)x(p33|p67|1|2|3|4|4f|5)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> kind size flavour]} {
    set stronger [expr {$kind == "BUF" ? "BUFx6f" : "INVx6"}]_ASAP7_75t_$flavour
    replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
    incr channel_sized
  }
}
detailed_placement
puts "channel: $channel_sized drivers of host output wires sized up"

# ----------------------------------------------------------------------------
# Request broadcast
# ----------------------------------------------------------------------------

# The request register drives all eight slices through one repeater tree
# per bit, whose wires run side by side along the spine and switch in the
# same cycle. They get the same rule, from each slice pin back through
# buffers and inverters to the register. Timing repair had left the tree's
# INVx2 stages with 300 ps slews, so that under the crosstalk bound a
# stage took 230 ps, and its buffers and inverters get the channel's
# drive as well.
set broadcast_pins [get_pins {u_slice*/req_valid u_slice*/req_data[*]}]
if {[llength $broadcast_pins] != 8 * 97} {
  error "channel: [llength $broadcast_pins] request pins on the slices, [expr {8 * 97}] expected"
}
set broadcast_nets {}
set broadcast_sized 0
foreach pin $broadcast_pins {
  set net [get_nets -of_objects $pin]
  while {$net != ""} {
    set name [get_name $net]
    if {[lsearch -exact $broadcast_nets $name] >= 0} {
      break
    }
    lappend broadcast_nets $name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver == ""} {
      break
    }
    set cell [get_property $driver instance]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    if {[regexp {^(BUF|INV)x(p33|p67|1|2|3|4|4f|5)_ASAP7_75t_(R|L|SL)$} $master -> kind size flavour]} {
      set stronger [expr {$kind == "BUF" ? "BUFx6f" : "INVx6"}]_ASAP7_75t_$flavour
      replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
      incr broadcast_sized
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
foreach name $broadcast_nets {
  assign_ndr -ndr host_channel -net $name
}
detailed_placement
puts "channel: double spacing on [llength $broadcast_nets] request broadcast nets, $broadcast_sized drivers sized up"

# Repeaters on long test and reset branches
if {[info exists ::env(HELD_BRANCH_LENGTH)]} {
  source [file join [file dirname [info script]] route_held_branches.tcl]
}
