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
}
set shift_mode [expr {[info exists test_value] && $test_value}]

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
set request_delay 680
set request_in    [get_ports {req_valid req_data[*]}]
set request_out   [get_ports req_ready]
set_input_delay  {*}$core_reference -max $request_delay $request_in
set_input_delay  {*}$core_reference -min 0              $request_in
set_output_delay {*}$core_reference -max $request_delay $request_out
set_output_delay {*}$core_reference -min 0              $request_out

# Response port
set response_delay 625
set response_in    [get_ports resp_ready]
set response_out   [get_ports {resp_valid resp_data[*]}]
set_input_delay  {*}$core_reference -max $response_delay $response_in
set_input_delay  {*}$core_reference -min 0               $response_in
set_output_delay {*}$core_reference -max $response_delay $response_out
set_output_delay {*}$core_reference -min 0               $response_out

# AXI4 manager
set axi_delay 560
set axi_in    [get_ports axi_* -filter "direction == input"]
set axi_out   [get_ports axi_* -filter "direction == output"]
set_input_delay  {*}$core_reference -max $axi_delay $axi_in
set_input_delay  {*}$core_reference -min 0          $axi_in
set_output_delay {*}$core_reference -max $axi_delay $axi_out
set_output_delay {*}$core_reference -min 0          $axi_out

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

# The stitched chains connect scan_in only to SI pins and scan_out only to
# the last register of a chain, and SI is selected only while scan_en is
# high, which is the scan_shift mode. Outside that mode the scan ports are
# therefore timed over the 10 ns shift period, as multicycle paths of 8
# core_clk or 2 ring_clk cycles with hold kept on the launch edge.
if {!$shift_mode} {
  set shift_period 10000
  set core_cycles  [expr {int($shift_period / $core_period)}]
  set ring_cycles  [expr {int($shift_period / $ring_period)}]
  set_multicycle_path -setup $core_cycles              -from $core_scan_in
  set_multicycle_path -hold  [expr {$core_cycles - 1}] -from $core_scan_in
  set_multicycle_path -setup $core_cycles              -to   $core_scan_out
  set_multicycle_path -hold  [expr {$core_cycles - 1}] -to   $core_scan_out
  set_multicycle_path -setup $ring_cycles              -from $ring_scan_in
  set_multicycle_path -hold  [expr {$ring_cycles - 1}] -from $ring_scan_in
  set_multicycle_path -setup $ring_cycles              -to   $ring_scan_out
  set_multicycle_path -hold  [expr {$ring_cycles - 1}] -to   $ring_scan_out
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

set_input_delay {*}$core_reference -max 0 $test_pins
set_input_delay {*}$core_reference -min 0 $test_pins

# Free test pins are static while a mode lasts and reach registers of both
# clocks, so they are bounded to one ring period with no hold check
if {![info exists test_value]} {
  set_max_delay 5000 -ignore_clock_latency -from $test_pins
  set_false_path -hold -from $test_pins
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through two-stage
# reset synchronizers, so no clock edge times them. Each is bounded to one
# functional period of its own clock, from its pin into the synchronizers
# and through the test-mode bypass, and has no hold check.
set core_reset [get_ports core_rst_n]
set ring_reset [get_ports ring_rst_n]
set_input_delay {*}$core_reference -max 0 $core_reset
set_input_delay {*}$core_reference -min 0 $core_reset
set_input_delay {*}$ring_reference -max 0 $ring_reset
set_input_delay {*}$ring_reference -min 0 $ring_reset
set_max_delay 1250 -ignore_clock_latency -from $core_reset
set_max_delay 5000 -ignore_clock_latency -from $ring_reset
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The port gating must take these outputs low within one core_clk period of
# the reset's assertion, measured at the pins. A maximum delay that ends at
# an output also subtracts its external delay, so that delay is added back.
set reset_to_low 1250
set_max_delay [expr {$reset_to_low + $request_delay}] -ignore_clock_latency \
  -from $core_reset -to [get_ports req_ready]
set_max_delay [expr {$reset_to_low + $response_delay}] -ignore_clock_latency \
  -from $core_reset -to [get_ports resp_valid]
set_max_delay [expr {$reset_to_low + $axi_delay}] -ignore_clock_latency \
  -from $core_reset -to [get_ports {axi_awvalid axi_wvalid axi_arvalid axi_bready axi_rready}]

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

# ----------------------------------------------------------------------------
# Slice inputs
# ----------------------------------------------------------------------------

# The slices' timing views time their input paths without crosstalk,
# which under the bound in release 1.3's flat reading took up to 140 ps
# more inside a slice on the request broadcast, while the capture clock
# came early. Read alone, the top therefore keeps 150 ps of setup at every
# slice input, as a shorter period for those paths. The mode files leave
# this out.
if {![info exists test_value]} {
  set slice_input_margin 150
  set slice_inputs {}
  foreach pin [get_pins -quiet u_slice*/* -filter "direction == input"] {
    if {![regexp {/(core_clk|rst_n|test_mode|scan_en|scan_in.*)$} [get_full_name $pin]]} {
      lappend slice_inputs $pin
    }
  }
  set_max_delay [expr {$core_period - $slice_input_margin}] -from [get_clocks core_clk] -to $slice_inputs
}

# ----------------------------------------------------------------------------
# Output hold for the flat reading
# ----------------------------------------------------------------------------

# Read flat, the reference register is the one nearest the mean arrival of
# every register, the slices' included, which lies later than the top's
# own, so the outputs' hold budgets start later there. Under the crosstalk
# bound the AXI4 outputs missed hold flat by 2.4 ps while the top alone met
# it by 6.8 ps. The routed repair, which marks itself, therefore keeps
# 10 ps of hold at the core clock outputs. Earlier stages and the mode
# files leave this out.
if {![info exists test_value] && [info exists ::routed_repair]} {
  set output_hold_margin 10
  set_output_delay {*}$core_reference -min $output_hold_margin [concat $request_out $response_out $axi_out]
}
