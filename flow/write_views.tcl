# ============================================================================
# write_views.tcl
# DEF and netlist of a saved layout stage
# ============================================================================

read_db $::env(VIEW_DB)
write_def $::env(VIEW_DEF)
if {[info exists ::env(VIEW_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(VIEW_NETLIST)
}
