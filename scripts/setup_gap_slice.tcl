# ============================================================================
# setup_gap_slice.tcl
# Slice setup alone, for the flat setup gap
# ============================================================================

set corner       $::env(GAP_CORNER)
set mode         $::env(GAP_MODE)
set scene        ${corner}_$mode
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set constraints  [file normalize [file dirname [info script]]/../constraints]
set report_dir   $::env(GAP_REPORT_DIR)
set sdc_file     [expr {[info exists ::env(GAP_SLICE_SDC)] && $::env(GAP_SLICE_SDC) != ""
                        ? $::env(GAP_SLICE_SDC) : "$constraints/ormara_slice_$mode.sdc"}]
file mkdir $report_dir

if {$corner ni {slow fast} || $mode ni {func scan_shift}} {
  error "setup gap: no scene $scene"
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

set corner_tag [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                  SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $flavour $corner_tag]
  }
}
foreach path $::env(GAP_SRAM_LIBS) {
  read_liberty $path
}

# A database holds its own technology and netlist, and the timer that reads
# it needs no Verilog
if {[info exists ::env(GAP_SLICE_ODB)] && $::env(GAP_SLICE_ODB) != ""} {
  read_db $::env(GAP_SLICE_ODB)
} else {
  read_verilog $::env(GAP_SLICE_NETLIST)
  link_design ormara_slice
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The sign-off reads the parasitics before and after the constraints, since
# a port load set after the file is timed wrongly until it is read again
read_spef $::env(GAP_SLICE_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(GAP_SLICE_SPEF)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup_gap_report.tcl]
source_timer_settings

set worst [worst_slack -max]
puts [format "setup gap: slice %s worst setup %.1f ps" $scene $worst]
report_gap_paths "" $report_dir/slice_paths_$scene.rpt
write_endpoint_slacks "" $report_dir/slice_endpoints_$scene.tsv
write_boundary "" $report_dir/slice_boundary_$scene.tsv
puts "setup gap: slice $scene done"
