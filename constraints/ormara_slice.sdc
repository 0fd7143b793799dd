# ============================================================================
# ormara_slice.sdc
# Slice clock, ports and derates for every mode
# ============================================================================

# Times in ps and loads in fF, the kit's units. Each mode file sets the
# periods and test_value and then sources this file. Read alone, as the
# implementation flow reads it, it gives the functional periods and leaves
# the test pins free, so that shift paths are repaired too.

if {![info exists core_period]} {
  set core_period 1250
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they take 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Both test pins are low in func and high in scan_shift, so each mode
# times its own paths through the clock gates and SRAM enables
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
# Port budgets
# ----------------------------------------------------------------------------

# Every slice port is a register at the spine or a side strip of the top,
# and every budget counts from the mean clock arrival at the slice's
# registers. The farthest source is a side strip driving a slice at the
# far end of its row, about 500 um of repeated wire on M4 to M6. At about
# 60 ps for 100 um at the slow corner that is 300 ps, and with 50 ps of
# clock to output and 100 ps for the arrival spread between the two
# levels it comes to 450 ps, or 36% of the period. The slice keeps
# 1250 - 38 - 450 = 762 ps from pin to register and from register to pin.
# Outputs are budgeted alike, and the same share holds in scan shift.
set port_share 0.36
set port_delay [expr {$port_share * $core_period}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# Fills and write responses are broadcast from the east strip to all eight
# slices, up to about 450 um with a fan-out of eight on every bit, and the
# slice registers them at its pins. The top therefore takes 70% of the
# period (875 ps) and the slice keeps 1250 - 38 - 875 = 337 ps for the pin
# buffer and the register.
set memory_share 0.70
set memory_delay [expr {$memory_share * $core_period}]
set memory_in    {}
set port_in      {}
foreach port [all_inputs -no_clocks] {
  if {[regexp {^mem_(fill|bresp)_} [get_full_name $port]]} {
    lappend memory_in $port
  } else {
    lappend port_in $port
  }
}

set_input_delay  {*}$core_reference -max $port_delay   $port_in
set_input_delay  {*}$core_reference -min 0             $port_in
set_input_delay  {*}$core_reference -max $memory_delay $memory_in
set_input_delay  {*}$core_reference -min 0             $memory_in
set_output_delay {*}$core_reference -max $port_delay   [all_outputs]
set_output_delay {*}$core_reference -min 0             [all_outputs]

# ----------------------------------------------------------------------------
# Scan and test pins
# ----------------------------------------------------------------------------

# The stitched chains connect scan_in only to SI pins and scan_out only to
# the last register of a chain, and SI is selected only while scan_en is
# high, which is the scan_shift mode. Outside that mode the scan ports are
# therefore timed over the 10 ns shift period, as multicycle paths of 8
# cycles with hold kept on the launch edge.
if {!$shift_mode} {
  set shift_period 10000
  set shift_cycles [expr {int($shift_period / $core_period)}]
  set scan_in      [get_ports scan_in*]
  set scan_out     [get_ports scan_out*]
  set_multicycle_path -setup $shift_cycles              -from $scan_in
  set_multicycle_path -hold  [expr {$shift_cycles - 1}] -from $scan_in
  set_multicycle_path -setup $shift_cycles              -to   $scan_out
  set_multicycle_path -hold  [expr {$shift_cycles - 1}] -to   $scan_out
}

# Free test pins are static while a mode lasts. The top bounds them to one
# ring period from its own pins, and the slice takes half of that, its
# input delay included, with no hold check.
if {![info exists test_value]} {
  set_max_delay 2500 -ignore_clock_latency -from $test_pins
  set_false_path -hold -from $test_pins
}
