# ============================================================================
# cts_repair.tcl
# Timing repair behind the built clock tree
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree does, so the constraints are read again with
# the tree marked as built before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
