# ============================================================================
# ormara_mc_func.sdc
# Top-level constraints in functional mode
# ============================================================================

set core_period 1250
set ring_period 5000
set test_value  0

source [file join [file dirname [info script]] ormara_mc.sdc]
