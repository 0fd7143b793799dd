# ============================================================================
# ormara_mc.sdc
# Top-level clocks, interfaces and crossings for every mode
# ============================================================================

# Times in ps and loads in fF, the kit's units. Each mode file sets the
# periods and test_value and then sources this file. Read alone, as the
# implementation flow reads it, it gives the functional periods and leaves
# the test pins free, so that shift paths are repaired too.

if {![info exists core_period]} {
  set core_period 1250
  set ring_period 5000
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 38 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Both test pins are low in func and high in scan_shift, so each mode
# times its own paths through the clock gates, reset bypass and SRAM enables
set test_pins [get_ports {scan_en test_mode}]
if {[info exists test_value]} {
  set_case_analysis $test_value $test_pins
} else {
  # Free test pins are static while a mode lasts and reach outputs of both
  # clock domains, so they are bounded to one ring period with no hold check
  set_max_delay 5000 -ignore_clock_latency -from $test_pins
  set_false_path -hold -from $test_pins
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Every budget counts from the mean clock arrival at the registers, which
# is the clock that the neighbours balance their own trees against
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# Request port
set request_in  [get_ports {req_valid req_data[*]}]
set request_out [get_ports req_ready]
set_input_delay  {*}$core_reference -max 680 $request_in
set_input_delay  {*}$core_reference -min 0   $request_in
set_output_delay {*}$core_reference -max 680 $request_out
set_output_delay {*}$core_reference -min 0   $request_out

# Response port
set response_in  [get_ports resp_ready]
set response_out [get_ports {resp_valid resp_data[*]}]
set_input_delay  {*}$core_reference -max 625 $response_in
set_input_delay  {*}$core_reference -min 0   $response_in
set_output_delay {*}$core_reference -max 625 $response_out
set_output_delay {*}$core_reference -min 0   $response_out

# AXI4 manager
set axi_in  [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay  {*}$core_reference -max 560 $axi_in
set_input_delay  {*}$core_reference -min 0   $axi_in
set_output_delay {*}$core_reference -max 560 $axi_out
set_output_delay {*}$core_reference -min 0   $axi_out

# Register ring
set ring_in  [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]
set_input_delay  {*}$ring_reference -max 2000 $ring_in
set_input_delay  {*}$ring_reference -min 0    $ring_in
set_output_delay {*}$ring_reference -max 2000 $ring_out
set_output_delay {*}$ring_reference -min 0    $ring_out

# Scan chains: 0 to 17 on core_clk and 18 on ring_clk. The tester takes
# 40% of the period each way.
set scan_share 0.4
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in  [get_ports {scan_in[18]}]
set ring_scan_out [get_ports {scan_out[18]}]
set_input_delay  {*}$core_reference -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay  {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay  {*}$ring_reference -max [expr {$scan_share * $ring_period}] $ring_scan_in
set_input_delay  {*}$ring_reference -min 0 $ring_scan_in
set_output_delay {*}$ring_reference -max [expr {$scan_share * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_reference -min 0 $ring_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through two-stage
# reset synchronizers, so no clock edge times them. Each is bounded to one
# functional period of its own clock, into the synchronizers and through the
# port gating to the outputs alike, and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------------

# The ring node hands each access over by a four-phase handshake, whose
# request and acknowledge each pass a two-stage synchronizer while the data
# beside them is held. A bound of one core period keeps the held data ahead
# of the synchronized handshake line in both directions.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
