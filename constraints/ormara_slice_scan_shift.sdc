# ============================================================================
# ormara_slice_scan_shift.sdc
# Slice constraints in scan shift mode
# ============================================================================

set core_period 10000
set test_value  1

source [file join [file dirname [info script]] ormara_slice.sdc]
