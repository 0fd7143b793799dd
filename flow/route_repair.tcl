# ============================================================================
# route_repair.tcl
# Hold repair on the routed, extracted layout
# ============================================================================

# Both corners are given the same SPEF one by one, because a file read for
# all corners at once left fast-corner hold a few ps off sign-off's
proc read_routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_routed_slack {file} {
  set summary [open $file w]
  puts $summary "setup_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $summary "tns_slow_ps   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $summary "hold_fast_ps  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  close $summary
}

set review $::env(REPORTS_DIR)/5_2_route_review
file mkdir $review

# Constraints read from here on may hold goals of the routed repair alone
set ::routed_repair 1

global_route -start_incremental

# ----------------------------------------------------------------------------
# Slack as routed
# ----------------------------------------------------------------------------

read_routed_parasitics $::env(RESULTS_DIR)/5_2_route_before.spef
report_routed_slack $review/summary_before.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $review/hold_fast_before.rpt

# ----------------------------------------------------------------------------
# Repair under the crosstalk bound
# ----------------------------------------------------------------------------

# Couplings count twice on late paths and not at all on early ones, so that
# drivers are sized and hold cells placed for aggressors switching against
# or with each victim. A level repairs hold under this bound only where it
# names a margin: without switching windows the bound asked for 1,362 hold
# cells at the top, where the crosstalk check, with windows, finds misses
# on port paths and a few chain steps only.
proc read_bound_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner -max -coupling_reduction_factor 2 $spef
    read_spef -corner $corner -min -coupling_reduction_factor 0 $spef
  }
}

set ::xtalk_extract_script [file join [file dirname [info script]] xtalk_extract.tcl]
proc extract_with_couplings {name} {
  set def  $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  write_def $def
  exec env XTALK_DEF=$def XTALK_SPEF=$spef openroad -no_init -no_splash -exit \
    $::xtalk_extract_script > $::env(LOG_DIR)/$name.log 2>@1
  file delete $def
  return $spef
}

# The port budgets count from a reference register. A neighbour balances
# against that register's arrival without this block's crosstalk, so the
# crosstalk check holds each budget at the reference's nominal arrival.
# With ROUTE_XTALK_FIXED_REFERENCE the repairs under the bound read the
# constraints the same way. The budgets keep their reference pin, so that
# each corner keeps its own arrival, and take back the bound's shift of
# that arrival: the latest at the slow corner for -max budgets and the
# earliest at the fast corner for -min budgets, which decide setup and hold.
# The other corner keeps a few ps of that shift.
proc read_reference_sdc {phase} {
  foreach command {set_input_delay set_output_delay} {
    rename $command fixed_$command
    proc $command {args} [string map [list COMMAND fixed_$command PHASE $phase] {
      set index [lsearch -exact $args -reference_pin]
      if {$index < 0} {
        return [COMMAND {*}$args]
      }
      set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
      set pin   [lindex $args [expr {$index + 1}]]
      set given [expr {"-min" in $args ? "min" : "max"}]
      set side  $given
      if {"COMMAND" == "fixed_set_output_delay"} {
        set side [dict get {min max max min} $side]
      }
      set arrival [get_property $pin arrival_${side}_rise]
      if {![string is double -strict $arrival]} {
        error "route repair: no clock arrival at the port reference [get_full_name $pin]"
      }
      if {"PHASE" == "nominal"} {
        set ::reference_nominal($clock,$side) $arrival
        return [COMMAND {*}$args]
      }
      set shift [expr {$::reference_nominal($clock,$side) - $arrival}]
      if {"COMMAND" == "fixed_set_output_delay"} {
        set shift [expr {-$shift}]
      }
      set key "[string range COMMAND 10 end] $clock -$given"
      set ::reference_shift($key) $shift
      set args [lreplace $args end-1 end-1 [expr {[lindex $args end-1] + $shift}]]
      return [COMMAND {*}$args]
    }]
  }
  set ::clock_tree_built 1
  set status [catch {read_sdc $::env(FLOW_SDC)} message]
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename fixed_$command $command
  }
  if {$status} {
    error $message
  }
  if {$phase != "nominal"} {
    foreach key [lsort [array names ::reference_shift]] {
      puts "route repair: $key shifted by [format %.1f $::reference_shift($key)] ps\
        to the nominal reference arrival"
    }
  }
}

# Paths that the bound's hold repair leaves to the nominal repair. Without
# the fixed reference every port would pay the bound twice. Paths into and
# out of a hardened block are an interface that the flat block judges
# with both sides' clocks (ROUTE_XTALK_HOLD_SKIP_BLOCKS). At the top the
# bound without windows, which delays the top's capture clocks against
# the slices' views, asked for about 2,300 hold cells on the slices'
# outputs alone.
proc bound_hold_exceptions {on} {
  set fixed [expr {[info exists ::env(ROUTE_XTALK_FIXED_REFERENCE)] && $::env(ROUTE_XTALK_FIXED_REFERENCE)}]
  if {$on} {
    set ::bound_hold_blocks {}
    set ::bound_hold_outputs {}
    if {[info exists ::env(ROUTE_XTALK_HOLD_SKIP_BLOCKS)] && $::env(ROUTE_XTALK_HOLD_SKIP_BLOCKS)} {
      foreach cell [get_cells *] {
        if {[get_property $cell is_macro] && ![string match fakeram* [get_property $cell ref_name]]} {
          lappend ::bound_hold_blocks {*}[get_pins -of_objects $cell -filter "direction == input"]
          lappend ::bound_hold_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    if {!$fixed} {
      set_false_path -hold -from [all_inputs]
      set_false_path -hold -to [all_outputs]
    }
    if {[llength $::bound_hold_blocks] > 0} {
      set_false_path -hold -to $::bound_hold_blocks
      set_false_path -hold -through $::bound_hold_outputs
    }
  } else {
    if {!$fixed} {
      unset_path_exceptions -hold -from [all_inputs]
      unset_path_exceptions -hold -to [all_outputs]
    }
    if {[llength $::bound_hold_blocks] > 0} {
      unset_path_exceptions -hold -to $::bound_hold_blocks
      unset_path_exceptions -hold -through $::bound_hold_outputs
    }
  }
}

source [file join [file dirname [info script]] hold_cells.tcl]
set xtalk_repair [expr {[info exists ::env(ROUTE_XTALK_REPAIR)] && $::env(ROUTE_XTALK_REPAIR)}]
set fixed_reference [expr {[info exists ::env(ROUTE_XTALK_FIXED_REFERENCE)] && $::env(ROUTE_XTALK_FIXED_REFERENCE)}]
if {$xtalk_repair} {
  set coupled [extract_with_couplings 5_2_route_coupled_before]
  if {$fixed_reference} {
    foreach corner {slow fast} {
      read_spef -corner $corner $coupled
    }
    read_reference_sdc nominal
  }
  read_bound_parasitics $coupled
  if {$fixed_reference} {
    read_reference_sdc bound
  }
  report_routed_slack $review/summary_bound_before.txt
  repair_timing -setup -setup_margin $::env(ROUTE_XTALK_SETUP_MARGIN) {*}[expr {
    [info exists ::env(ROUTE_XTALK_SIZING_ONLY)] && $::env(ROUTE_XTALK_SIZING_ONLY) ? "-skip_buffering" : ""}]

  # Without the fixed reference the bound moves the reference's clock too,
  # so every port would pay the bound twice. Port paths are then left to
  # the repair below and judged by the crosstalk check alone.
  if {[info exists ::env(ROUTE_XTALK_HOLD_MARGIN)]} {
    bound_hold_exceptions 1
    hold_cells_only 1
    repair_timing -hold -hold_margin $::env(ROUTE_XTALK_HOLD_MARGIN) -setup_margin $::env(ROUTE_XTALK_SETUP_MARGIN)
    hold_cells_only 0
    bound_hold_exceptions 0
    if {!$fixed_reference} {
      set ::clock_tree_built 1
      read_sdc $::env(FLOW_SDC)
    }
  }
  report_routed_slack $review/summary_bound_repaired.txt

  # Back to the extracted wires for the repairs below
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_before.spef
  }
  if {$fixed_reference} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
  }
}

# ----------------------------------------------------------------------------
# Hold repair as an ECO
# ----------------------------------------------------------------------------

# A level whose ports are judged flat against a later clock reference
# keeps a setup margin, which hold repair then leaves intact
set route_setup_margin 0
if {[info exists ::env(ROUTE_SETUP_MARGIN)]} {
  set route_setup_margin $::env(ROUTE_SETUP_MARGIN)
}

if {$route_setup_margin > 0} {
  repair_timing -setup -setup_margin $route_setup_margin
}
hold_cells_only 1
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $route_setup_margin
hold_cells_only 0

detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

# The stage's own router options, so that the patch is routed as the rest
detailed_route {*}$::all_args

# ----------------------------------------------------------------------------
# Second hold pass under the bound
# ----------------------------------------------------------------------------

# Routing the new cells moves wires beside many others, and on the slice the
# bound's worst hold fell from +2.9 to -28.2 ps over that patch. With
# ROUTE_XTALK_HOLD_RECHECK the routed patch is extracted again and hold is
# repaired once more under the bound, with the same budgets, to
# ROUTE_XTALK_RECHECK_MARGIN (ROUTE_XTALK_HOLD_MARGIN unless given). The
# cells that this adds are routed as a second patch.
if {$xtalk_repair && [info exists ::env(ROUTE_XTALK_HOLD_MARGIN)]
    && [info exists ::env(ROUTE_XTALK_HOLD_RECHECK)] && $::env(ROUTE_XTALK_HOLD_RECHECK)} {
  set recheck_margin $::env(ROUTE_XTALK_HOLD_MARGIN)
  if {[info exists ::env(ROUTE_XTALK_RECHECK_MARGIN)]} {
    set recheck_margin $::env(ROUTE_XTALK_RECHECK_MARGIN)
  }
  global_route -start_incremental
  set coupled [extract_with_couplings 5_2_route_coupled_patch]
  if {$fixed_reference} {
    foreach corner {slow fast} {
      read_spef -corner $corner $coupled
    }
    read_reference_sdc nominal
  }
  read_bound_parasitics $coupled
  if {$fixed_reference} {
    read_reference_sdc bound
  }
  bound_hold_exceptions 1
  report_routed_slack $review/summary_bound_patch.txt
  hold_cells_only 1
  repair_timing -hold -hold_margin $recheck_margin -setup_margin $::env(ROUTE_XTALK_SETUP_MARGIN)
  hold_cells_only 0
  bound_hold_exceptions 0
  foreach corner {slow fast} {
    read_spef -corner $corner $coupled
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)

  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  detailed_route {*}$::all_args
}

# ----------------------------------------------------------------------------
# Slack after repair
# ----------------------------------------------------------------------------

read_routed_parasitics $::env(RESULTS_DIR)/5_2_route.spef
report_routed_slack $review/summary.txt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $review/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $review/hold_fast.rpt

if {$xtalk_repair} {
  read_bound_parasitics [extract_with_couplings 5_2_route_coupled]
  report_routed_slack $review/summary_bound.txt
}
