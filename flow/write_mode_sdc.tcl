# ============================================================================
# write_mode_sdc.tcl
# Constraints of one mode, written out flat
# ============================================================================

# The mode files source the level's constraints and the sign-off helper,
# so the hand-off gets each mode as the timer reads it behind the built
# tree, with every value written out.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MODE_DB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(MODE_OUT)
