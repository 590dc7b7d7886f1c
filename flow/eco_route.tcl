set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
file mkdir $reports

read_db $::env(CPS_IN)
set block [ord::get_db_block]

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.25

# incremental global route
# The patch stage left the changed nets without wires. The incremental router
# takes up only nets that are created or changed after it starts, so each of
# those nets is made anew under its own name, with its pins moved across.
set channel [open [file dirname $::env(CPS_IN)]/dirty_nets.txt]
set dirty [split [string trim [read $channel]] \n]
close $channel
if {![llength $dirty]} {
  error "the patch stage left no net to route"
}

# cells that the router of an earlier session of this stage found without
# access point (make then runs the stage again), whose nets and those of
# their neighbours are routed again too, as in the routed repair
if {[info exists ::env(CPS_NO_ACCESS)]} {
  source $flow_dir/neighbour_nets.tcl
  set dbu [$block getDbUnitsPerMicron]
  set source [open $::env(CPS_NO_ACCESS)]
  set no_access {}
  foreach pin [split [string trim [read $source]] \n] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "no cell for $pin in $::env(CPS_NO_ACCESS)"
    }
    lappend no_access $inst
  }
  close $source
  set listed [dict create]
  foreach name $dirty {
    dict set listed $name 1
  }
  foreach name [dict keys [lindex [neighbour_nets $no_access] 1]] {
    if {![dict exists $listed $name]} {
      lappend dirty $name
    }
  }
  puts "cells without access [llength $no_access], nets to route [llength $dirty]"
}

global_route -start_incremental
set remade 0
foreach name $dirty {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the patch stage is not in the database"
  }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {![llength $iterms]} continue
  set sig_type [$net getSigType]
  set fresh [odb::dbNet_create $block eco_remade_$remade]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $fresh
    $inst setDoNotTouch $kept
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  $fresh setSigType $sig_type
  incr remade
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

set unguided {}
foreach name $dirty {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] changed nets have no global route, such as [lindex $unguided 0]"
}

# detailed route
set_thread_count $threads
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

set fill_cells {}
foreach vt $vt_used {
  lappend fill_cells FILLER_ASAP7_75t_$vt_suffix($vt) FILLERxp5_ASAP7_75t_$vt_suffix($vt)
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $reports/antenna.txt]
set routed [design_is_routed -verbose]

set report [open $reports/route.txt w]
puts $report "nets routed again       $remade"
puts $report "cells without access    [expr {[info exists no_access] ? [llength $no_access] : 0}]"
puts $report "router violations       $violations"
puts $report "antenna violations      $antennas"
puts $report "all nets routed         $routed"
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
