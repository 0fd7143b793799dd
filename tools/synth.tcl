# ============================================================================
# synth.tcl
# gatesyn synthesis of the slice and the top level
# ============================================================================

# Words: LEVEL OUT_DIR, then lib=FILE for each macro view, then the sources
lassign $argv level out_dir
set macro_libs {}
set sources {}
foreach word [lrange $argv 2 end] {
  if {[regexp {^lib=(.+)$} $word -> path]} {
    lappend macro_libs $path
  } else {
    lappend sources $word
  }
}
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first, so it sets the units and gives the flops and clock
# buffers. RVT and SLVT follow, and the macros come last.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach path $macro_libs {
  read_liberty $path
}

# The platform's barred cells, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Flip-flops stay LVT, the flavour that scan insertion and the clock tree
# are planned with
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count $threads

# Registers keep their RTL names and polarity so that equivalence and the
# RTL comparison pair them one to one
set_design_rules -same_polarity -keep_macros -needed_arms
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$level eq "ormara_mc"} {
  read_rtl -top ormara_mc -blackbox ormara_slice -ignore_assertions $sources
  set_reset_inputs {core_rst_n ring_rst_n}
} else {
  read_rtl -top $level -ignore_assertions $sources
  set_reset_inputs rst_n
}
link_design

# Instantiated clock gates stay, the always-enabled ones too
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff constraints/${level}.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/$level.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set report [open $out_dir/vt_mix.txt w]
dict for {vt count} $counts {
  puts $report [format "%-6s %7d %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %7d" total $total]
close $report
