set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
file mkdir $reports
set started [clock seconds]
set times {}

proc lap {step} {
  global started times
  lappend times $step [expr {[clock seconds] - $started}]
}

set corners [lsort -unique [concat $setup_corner $hold_corners]]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_liberty($corner) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(CPS_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script
set_dont_use $dont_use

proc slack_table {file} {
  global corners
  set table [open $file w]
  puts $table "corner  setup wns ps  setup tns ps  hold wns ps  hold tns ps"
  foreach corner $corners {
    puts $table [format "%-6s  %12.1f  %12.1f  %11.1f  %11.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  close $table
}

# global route
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.25

if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  write_db $reports/global_route_failed.odb
  error "global route left overflow, see $reports/congestion.rpt: $message"
}
lap "global route"

estimate_parasitics -global_routing
slack_table $reports/global_route_timing.txt
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -format end > $reports/global_route_setup.txt

# repair with routed wires
# Setup and hold are repaired again on the global routes, whose parasitics
# are closer to the final ones than the placement estimate. SRAM inputs keep
# 17 ps of hold, because the first routed run lost 12 ps of it to extraction
# there, and the routed repair wants 5. Other endpoints keep 5 ps, as the
# routed repair does.
set hold_margin 5
set sram_hold_margin 17
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use $hold_cells
set sram_clock_pins [set_sram_hold_margin [expr {$sram_hold_margin - $hold_margin}]]
repair_timing -hold -hold_margin $hold_margin -verbose
unset_clock_uncertainty -hold $sram_clock_pins
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
lap "repair"

estimate_parasitics -global_routing
slack_table $reports/repair_timing.txt
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -format end > $reports/repair_setup.txt

# antennas
# Repair runs only where the technology LEF gives some layer an antenna rule.
# The kit's has none, and the check on bare global routes ran for over 25
# minutes at this size without finishing. The routed wires are checked below.
set antenna_rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules > 0} {
  repair_antennas
  check_placement -verbose
}
lap "antennas"

# detailed route
# The thread count is pinned, because the router's result depends on it.
set_thread_count $threads
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
lap "detailed route"

# fill
# Plain fillers only, since decaps placed after routing can break spacing to
# the wires.
set fill_cells {}
foreach vt $vt_used {
  lappend fill_cells FILLER_ASAP7_75t_$vt_suffix($vt) FILLERxp5_ASAP7_75t_$vt_suffix($vt)
}
filler_placement $fill_cells
global_connect
check_placement -verbose
lap "fill"

# checks
set antennas [check_antennas -report_file $reports/antenna.txt]
set routed [design_is_routed -verbose]

set report [open $reports/route.txt w]
puts $report "router violations       $violations"
puts $report "antenna violations      $antennas"
puts $report "all nets routed         $routed"
puts $report ""
puts $report "step                    seconds from start"
foreach {step seconds} $times {
  puts $report [format "%-22s  %d" $step $seconds]
}
close $report

if {$violations > 0} {
  write_db $reports/route_failed.odb
  error "detailed route left $violations violations, see $reports/route_drc.rpt"
}
if {$antennas > 0} {
  error "$antennas antenna violations, see $reports/antenna.txt"
}
if {!$routed} {
  error "some nets are not routed"
}

write_db $::env(CPS_OUT)
