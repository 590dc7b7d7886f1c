set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
file mkdir $reports
set views_dir [file dirname $::env(CPS_OUT)]
file mkdir $views_dir
set final_stem [file rootname $::env(CPS_IN)]

# layout, netlist and parasitics of the final database
file copy -force $final_stem.gds $views_dir/$design_name.gds
file copy -force $final_stem.v $views_dir/$design_name.v
foreach corner {SS TT FF} {
  file copy -force ${final_stem}_$corner.spef $views_dir/${design_name}_$corner.spef
}

# timing views and constraints
# Each is written in an openroad session of its own with one corner loaded,
# because with several corners every view gets the slow clock-to-output.
set ::env(CPS_VIEWS) $views_dir
foreach {view corner sdc} [list \
  sdc $setup_corner $sdc_func \
  sdc $setup_corner $sdc_shift \
  liberty SS $sdc_func \
  liberty TT $sdc_func \
  liberty FF $sdc_func] {
  set ::env(CPS_VIEW) $view
  set ::env(CPS_CORNER) $corner
  set ::env(CPS_SDC) $sdc
  set log $reports/${view}_${corner}_[file rootname [file tail $sdc]].log
  if {[catch {exec openroad -no_splash -exit -threads $threads $flow_dir/views_timing.tcl >& $log}]} {
    error "$view view at $corner from [file tail $sdc] failed, see $log"
  }
}

# abstract
read_db $::env(CPS_IN)
write_abstract_lef -bloat_occupied_layers $::env(CPS_OUT)
