# ============================================================================
# pdn_check.tcl
# Supply connectivity after the grid is built
# ============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net
}
