# ============================================================================
# cts_repair.tcl
# Scan order and timing repair behind the built clock tree
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree does, so the constraints are read again with
# the tree marked as built before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_RC_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
}
estimate_parasitics -placement

# Clock buffers apart
source [file join [file dirname [info script]] clock_spread.tcl]
estimate_parasitics -placement

# Scan chains by clock leaf
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

# Enable gates beside their receivers
source [file join [file dirname [info script]] enable_pull.tcl]
estimate_parasitics -placement

# Repeaters into far enables
source [file join [file dirname [info script]] enable_repeaters.tcl]
estimate_parasitics -placement

# Setup first. Hold is repaired here only to CTS_HOLD_MARGIN, because the
# estimated clock wires are not yet those of the routed tree, and the
# routed, extracted design is repaired to the full margin.
repair_timing_helper -setup
source [file join [file dirname [info script]] hold_cells.tcl]
hold_cells_only 1
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
hold_cells_only 0
detailed_placement
check_placement -verbose
