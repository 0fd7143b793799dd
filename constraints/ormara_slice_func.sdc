# ============================================================================
# ormara_slice_func.sdc
# Slice constraints in functional mode
# ============================================================================

set core_period 1250
set test_value  0

source [file join [file dirname [info script]] ormara_slice.sdc]
