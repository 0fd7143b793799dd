# ============================================================================
# repair_settings.tcl
# Router repair settings of the top level
# ============================================================================

# No crosstalk cures. The router buffers every net into or over a hardened
# block against neighbours that might switch with it, which no limit of the
# sign-off asks for; at the top that was 8,424 of the 8,459 nets that design
# repair buffered on the global routes.
set_signoff_parts -noise_cures 0
