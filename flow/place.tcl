set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
file mkdir $reports

foreach lib $corner_liberty($setup_corner) {
  read_liberty $lib
}
read_db $::env(CPS_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_constraints $sdc_func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.25

# clock gate cluster
# The gates stand fixed in a block of rows at the die centre, beside the clock
# root, before placement, so that each enable flop is drawn next to its gate.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set taps {}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lappend taps [$inst getBBox]
  }
}
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set gate_rows 4
set gate_pitch [expr {25 * $site_width}]
set base_x [expr {[$core xMin] + (($centre_x - [$core xMin]) / $site_width - 60) * $site_width}]
set base_y [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_height - $gate_rows / 2) * $row_height}]
set index 0
foreach gate $gates {
  set y [expr {$base_y + ($index % $gate_rows) * $row_height}]
  set x [expr {$base_x + ($index / $gate_rows) * $gate_pitch}]
  set width [[$gate getMaster] getWidth]
  foreach box $taps {
    if {[$box yMin] == $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
      set x [expr {[$box xMax] + $site_width}]
    }
  }
  $gate setOrient [dict get $row_orient $y]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  incr index
}

# global placement
remove_buffers
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

# The channel blockages only keep global placement from filling the channels.
# The legalizer would read them as hard, so they go now.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source $flow_dir/scan_stitch.tcl
source $flow_dir/spare_cells.tcl

# repair
# scan_en is held constant in both modes, and repair leaves a constant net alone, so its case
# analysis is lifted while ports and nets are buffered. Its tree then serves the shift mode.
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.rpt
estimate_parasitics -placement

# timing at the slow corner, ideal clocks
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
set timing [open $reports/timing.txt w]
puts $timing "wns ps [format %.1f [sta::worst_slack -max]]"
puts $timing "tns ps [format %.1f [sta::total_negative_slack -max]]"
close $timing
report_wns
report_tns
report_design_area

write_db $::env(CPS_OUT)

# congestion estimate
global_route -allow_congestion -congestion_iterations 3 -congestion_report_file $reports/congestion.rpt -verbose

# placement picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $reports/placement.png
