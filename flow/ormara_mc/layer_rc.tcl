# ============================================================================
# layer_rc.tcl
# Resistance of the top's power layers for the final report
# ============================================================================

# The platform's RC table stops at M7, and the drop analysis of the final
# report refuses layers without resistance. M8 and M9 carry only the grid
# here; they take the resistance per micron of the extraction rules, and
# M7's capacitance per micron as an estimate for these power-only layers.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
