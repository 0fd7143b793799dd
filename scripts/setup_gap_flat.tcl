# ============================================================================
# setup_gap_flat.tcl
# Slice setup in the top's context, read flat
# ============================================================================

source [file join [file dirname [info script]] flat_read.tcl]
source [file join [file dirname [info script]] setup_gap_report.tcl]

set report_dir $::env(GAP_REPORT_DIR)
set instance   [expr {[info exists ::env(GAP_INSTANCE)] ? $::env(GAP_INSTANCE) : "u_slice2"}]
file mkdir $report_dir
if {$instance ni $slice_instances} {
  error "setup gap: no slice instance $instance"
}
source_timer_settings

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set worst [worst_slack -max]
puts [format "setup gap: flat %s worst setup %.1f ps" $scene $worst]
report_gap_paths $instance/ $report_dir/flat_paths_$scene.rpt

# Every slice's endpoints, each under its own instance name
set count 0
foreach slice $slice_instances {
  incr count [write_endpoint_slacks $slice/ $report_dir/flat_endpoints_${scene}_$slice.tsv]
  write_boundary $slice/ $report_dir/flat_boundary_${scene}_$slice.tsv
}
puts "setup gap: flat $scene $count slice endpoints"
puts "setup gap: flat $scene done"
