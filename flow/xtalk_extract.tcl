# ============================================================================
# xtalk_extract.tcl
# Extraction with couplings, as the sign-off extracts
# ============================================================================

# Run by openroad on a DEF of the routed layout. The layout tool's own
# extraction books about a third less of each net's capacitance as coupling
# than this engine does for the same wires, so the crosstalk repair reads
# this one, which the sign-off and the crosstalk check read too.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(XTALK_DEF)

# The platform's values are in the kit's Liberty units, which the first
# library sets
read_liberty [lindex $::env(LIB_FILES) 0]
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(XTALK_SPEF)
