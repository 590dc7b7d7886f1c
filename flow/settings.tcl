set design_name cps
set top_module cps_top
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# corners
# setup closes at SS (0.63 V, 100 C) and hold at FF (0.77 V), with SS checked for hold too
set setup_corner SS
set hold_corners {FF SS}

# vt plan
# flops, clock gates and clock buffers use LVT, and logic uses LVT and RVT.
# SLVT is left to timing repair, which must keep it at or below 32% of cells.
set vt_suffix(LVT) L
set vt_suffix(RVT) R
set vt_suffix(SLVT) SL
set vt_sequential LVT
set vt_logic {LVT RVT}
set vt_used {LVT RVT SLVT}

# liberty by corner and vt
foreach corner {SS TT FF} {
  foreach vt $vt_used {
    set liberty($corner,$vt) [list \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
}

# macros
# the fakeram views are typical only, so every corner reads the same file and the sdc derates them by 10%
set macros {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set macro_liberty {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_liberty $lib_dir/$macro.lib
  lappend macro_lefs $lef_dir/$macro.lef
}

# every corner's cells ahead of the macros, so the session keeps the cells' ps and fF
foreach corner {SS TT FF} {
  set corner_liberty($corner) {}
  foreach vt $vt_used {
    lappend corner_liberty($corner) {*}$liberty($corner,$vt)
  }
  lappend corner_liberty($corner) {*}$macro_liberty
}

# lef and gds
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
set cell_gds {}
foreach vt $vt_used {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_$vt_suffix($vt)_1x_220121a.lef
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_$vt_suffix($vt)_220121a.gds
}
set all_lefs [list $tech_lef {*}$cell_lefs {*}$macro_lefs]

# cells kept out of synthesis and repair
# DFFHQx4 has Q where every scan flop has QN, so it has no scan twin, and neither have the
# asynchronous, negative edge and latch cells. Clock gates come only from cps_clock_gate.
# The weak xp cells are barred as in the kit, to ease congestion.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQ*_ASAP7*
  DFFASRHQNx1_ASAP7*
  DHLx*_ASAP7*
  DLLx*_ASAP7*
  SDFL*_ASAP7*
  ICG*_ASAP7*
}

# scan
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_chains 8

# synthesis
# ABC sees no wires, clock-to-output, setup, uncertainty or derate, so it maps the
# logic between flops for 600 ps of the 941 ps period
set abc_delay_target 600
set synth_flop_liberty [lindex $liberty(SS,$vt_sequential) end]
set synth_logic_liberty {}
foreach vt $vt_logic {
  lappend synth_logic_liberty {*}[lrange $liberty(SS,$vt) 0 end-1]
}
set synth_driver BUFx2_ASAP7_75t_R
set synth_load 3.898
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# floorplan
set site asap7sc7p5t
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set power_layers {M8 M9}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
# the delay cells match *xp* above, so hold repair must release them first
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
# M1 holds only cell pins and rails, so routing starts at M2
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4
set clock_layer_top M7

# constraints
set sdc_func constraints/cps_func.sdc
set sdc_shift constraints/cps_shift.sdc

# every stage reads its sdc through this, so that a name that matches nothing, an unconstrained
# endpoint or an input without a delay stops the stage instead of passing with a warning
proc read_constraints {sdc} {
  tee -variable messages [list source $sdc]
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
  if {[llength $warnings]} {
    error "$sdc: [join $warnings {; }]"
  }
  tee -variable messages {check_setup -verbose}
  if {[string trim $messages] ne ""} {
    error "check_setup after $sdc: $messages"
  }
}

# SRAM input hold margin
# repair_timing takes one hold margin for every endpoint, so the SRAM inputs
# get their extra margin as hold uncertainty on the macro clock pins, which
# the timer uses in place of the clock's own. It is unset after the repair.
proc set_sram_hold_margin {extra} {
  global sdc_func
  set channel [open $sdc_func]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_clock_uncertainty -hold (\S+)} $text -> uncertainty]} {
    error "no hold uncertainty in $sdc_func"
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no macro clock pins for the SRAM hold margin"
  }
  set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $pins
  return $pins
}
