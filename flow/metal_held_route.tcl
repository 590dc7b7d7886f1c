set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CPS_HELD_DEF)

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.25
global_route -congestion_report_file $::env(CPS_REPORTS)/congestion.rpt

set_thread_count $threads
detailed_route -output_drc $::env(CPS_REPORTS)/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
write_def $::env(CPS_ROUTED_DEF)
if {$violations > 0} {
  error "detailed route left $violations violations, see $::env(CPS_REPORTS)/route_drc.rpt"
}
