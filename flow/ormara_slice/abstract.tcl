# ============================================================================
# abstract.tcl
# Slice LEF and timing view of one corner
# ============================================================================

# Taken after global placement, so that the top can be floorplanned while
# the slice goes on. The timing view has ideal clocks and placement wires,
# and is replaced by the routed slice's views. Each corner's view is written
# in a session of its own, since a session with several corners gives every
# view the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set out $::env(ABSTRACT_DIR)
file mkdir $out

set corner $::env(CORNERS)
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ormara_slice.lef
}

# The input driving cell would be counted into every arc of the view, so
# the constraints are read without it
set source [open $::env(RESULTS_DIR)/2_floorplan.sdc]
set sdc [open $out/view_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $out/view_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement
write_timing_model -corner $corner -library_name ormara_slice_$corner $out/ormara_slice_$corner.lib
