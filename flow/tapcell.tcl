# ============================================================================
# tapcell.tcl
# Row cutting, end caps and well taps
# ============================================================================

# A 25 um step leaves every cell within 30 um of a tap along both wells
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
