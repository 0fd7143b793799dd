# ============================================================================
# floorplan_settings.tcl
# Scan swap and repair settings of the top
# ============================================================================

source [file join [file dirname [info script]] .. scan_swap.tcl]

# The router's own repair settings, kept in the database for later stages
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}

source [file join [file dirname [info script]] floorplan_centre.tcl]
