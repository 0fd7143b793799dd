# ============================================================================
# xtalk_read.tcl
# One level read with parasitics for a crosstalk view
# ============================================================================

# The session holds one level, corner, mode and view. The views differ only
# in how the couplings of the extraction are charged:
#   nominal    every coupling grounded once, as sign-off times it
#   converted  the same with the port budgets on the nominal reference
#              time, which must give the nominal slack
#   bound      twice on the late side and not at all on the early side
#   window     the bound for aggressors whose switching window meets the
#              victim's, once for the rest (files written by xtalk_windows.py)
set level   $::env(XTALK_LEVEL)
set corner  $::env(XTALK_CORNER)
set mode    $::env(XTALK_MODE)
set view    $::env(XTALK_VIEW)
set work    $::env(XTALK_WORK)
set scene   ${level}_${corner}_$mode
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set constraints  [file normalize [file dirname [info script]]/../constraints]

if {$level ni {slice top flat} || $corner ni {slow fast} || $mode ni {func scan_shift}
    || $view ni {nominal converted bound window}} {
  error "xtalk read: no scene $scene in view $view"
}

# ----------------------------------------------------------------------------
# Parasitics by view
# ----------------------------------------------------------------------------

# Each file is named by the instance that it describes, or by the level
# for the level's own file
proc flat_read_spef {file args} {
  set instance [expr {[llength $args] ? [lindex $args end] : ($::level == "slice" ? "slice" : "top")}]
  switch $::view {
    nominal - converted {
      read_spef {*}$args $file
    }
    bound {
      read_spef -max -coupling_reduction_factor 2 {*}$args $file
      read_spef -min -coupling_reduction_factor 0 {*}$args $file
    }
    window {
      foreach side {max min} {
        set refined $::work/refined/$instance.$side.spef
        if {![file exists $refined]} {
          error "xtalk read: no $side file for $instance in $::work/refined"
        }
        read_spef -$side {*}$args $refined
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------

# The port budgets count from the clock at the register nearest the mean
# arrival. A neighbour balances against that arrival without this block's
# crosstalk, so the bound and window views keep the nominal view's
# reference time, written to reference.tcl by the nominal session, and
# drop the reference pin. The nominal view only notes the pin.
set reference_file $work/reference.tcl
if {$view != "nominal"} {
  if {![file exists $reference_file]} {
    error "xtalk read: the nominal session left no $reference_file"
  }
  source $reference_file
}
foreach command {set_input_delay set_output_delay} {
  rename $command xtalk_$command
  proc $command {args} [string map [list COMMAND xtalk_$command] {
    set index [lsearch -exact $args -reference_pin]
    if {$index < 0} {
      return [COMMAND {*}$args]
    }
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    if {$::view == "nominal"} {
      set ::reference_pin($clock) [lindex $args [expr {$index + 1}]]
      return [COMMAND {*}$args]
    }
    set args  [lreplace $args $index [expr {$index + 1}]]
    set side  [expr {"-min" in $args ? "min" : "max"}]
    if {"COMMAND" == "xtalk_set_output_delay"} {
      set side [dict get {min max max min} $side]
    }
    set value [lindex $args end-1]
    if {![info exists ::reference_arrival($clock,$side)]} {
      error "xtalk read: no nominal reference arrival for $clock $side"
    }
    set shift [expr {("COMMAND" == "xtalk_set_input_delay" ? 1 : -1) * $::reference_arrival($clock,$side)}]
    foreach port [lindex $args end] {
      set ::port_shift([get_full_name $port],[expr {"-min" in $args ? "min" : "max"}]) $shift
    }
    set args [lreplace $args end-1 end-1 [expr {$value + $shift}]]
    return [COMMAND {*}$args]
  }]
}

# A path delay that ignores clock latency reads an output's external delay
# as it is, so it takes back the shift of the outputs that it ends at. It
# keeps an input's reference latency, which the shift gives back.
foreach command {set_max_delay set_min_delay} {
  rename $command xtalk_$command
  proc $command {args} [string map [list COMMAND xtalk_$command SIDE [string range $command 4 6]] {
    if {$::view == "nominal" || "-ignore_clock_latency" ni $args} {
      return [COMMAND {*}$args]
    }
    set total 0.0
    foreach option {-to} {
      set index [lsearch -exact $args $option]
      if {$index < 0} {
        continue
      }
      set shifts {}
      foreach object [lindex $args [expr {$index + 1}]] {
        if {[info exists ::port_shift([get_full_name $object],SIDE)]} {
          lappend shifts $::port_shift([get_full_name $object],SIDE)
        }
      }
      if {[llength $shifts] > 0} {
        set total [expr {$total + [tcl::mathfunc::min {*}$shifts]}]
      }
    }
    set index [lsearch -regexp $args {^-?[0-9.]+$}]
    set args [lreplace $args $index $index [expr {[lindex $args $index] + $total}]]
    return [COMMAND {*}$args]
  }]
}

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------

if {$level == "flat"} {
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_MODE)   $mode
  source [file join [file dirname [info script]] flat_read.tcl]
  set scene ${level}_${corner}_$mode
  return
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

if {$level == "slice"} {
  foreach path $::env(FLAT_SRAM_LIBS) {
    read_liberty $path
  }
  set netlist $::env(FLAT_SLICE_NETLIST)
  set spef    $::env(XTALK_SLICE_SPEF)
  set design  ormara_slice
} else {
  read_liberty $::env(XTALK_SLICE_LIB)
  set netlist $::env(FLAT_TOP_NETLIST)
  set spef    $::env(XTALK_TOP_SPEF)
  set design  ormara_mc
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------

read_verilog $netlist
link_design $design
flat_read_spef $spef

set ::clock_tree_built 1
read_sdc $constraints/${design}_$mode.sdc

# A load set after a parasitics file is timed wrongly until it is read again
flat_read_spef $spef
