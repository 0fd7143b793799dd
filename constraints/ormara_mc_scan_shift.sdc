# ============================================================================
# ormara_mc_scan_shift.sdc
# Top-level constraints in scan shift mode
# ============================================================================

set core_period 10000
set ring_period 10000
set test_value  1

source [file join [file dirname [info script]] ormara_mc.sdc]
