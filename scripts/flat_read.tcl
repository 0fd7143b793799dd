# ============================================================================
# flat_read.tcl
# Top and slices read flat for one corner and mode
# ============================================================================

# A session holds one corner and one mode, so that every figure it reports
# belongs to that scene alone
set corner        $::env(FLAT_CORNER)
set mode          $::env(FLAT_MODE)
set scene         ${corner}_$mode
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set constraints   [file normalize [file dirname [info script]]/../constraints]

# With ideal clocks nothing is judged, and parasitics may be missing
set ideal_clocks [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]

if {$corner ni {slow fast} || $mode ni {func scan_shift}} {
  error "flat read: no scene $scene"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set corner_tag [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                  SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $flavour $corner_tag]
  }
}

# The SRAM views are typical only and serve both corners
foreach path $::env(FLAT_SRAM_LIBS) {
  read_liberty $path
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ormara_mc

set slice_instances [lsort [lmap cell [get_cells -filter "ref_name == ormara_slice" *] {get_full_name $cell}]]
if {[llength $slice_instances] != 8} {
  error "flat read: [llength $slice_instances] slice instances in the top, 8 expected"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A caller may read each file its own way by defining this first
if {[info procs flat_read_spef] == ""} {
  proc flat_read_spef {file args} {
    read_spef {*}$args $file
  }
}

set top_spef   $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
if {$top_spef != "" && $slice_spef != ""} {
  flat_read_spef $top_spef
  foreach instance $slice_instances {
    flat_read_spef $slice_spef -path $instance
  }
} elseif {!$ideal_clocks} {
  error "flat read: parasitics of both levels are needed at $corner"
}

# A file of another netlist leaves nets without parasitics and no error, so
# every driver of a loaded net must be annotated. Tie cells are left out,
# since their nets never switch and an estimate does not annotate them.
if {$top_spef != ""} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    if {$pin == ""} {
      set pin [get_ports -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    }
    if {[get_property $pin is_port] == 0 && [string match TIE* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    error "flat read: [llength $unannotated] loaded nets without parasitics, first driven by [lindex $unannotated 0]"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's constraints propagate the clocks once the tree is built
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
read_sdc $constraints/ormara_mc_$mode.sdc

# The SRAMs have a typical view only. The slice's constraints derate them,
# and the top's do not, so the flat read derates them as the slice does.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# The port budgets in the constraints need the parasitics to find the mean
# clock arrival, and a load set after a parasitics file is timed wrongly
# until the file is read again, so the top's file is read a second time
if {$top_spef != ""} {
  flat_read_spef $top_spef
}
