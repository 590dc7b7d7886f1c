set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set views_dir $::env(CPS_VIEWS)
set corner $::env(CPS_CORNER)
set final_stem [file rootname $::env(CPS_IN)]

foreach lib $corner_liberty($corner) {
  read_liberty $lib
}
read_db $::env(CPS_IN)

# The spef comes first, since the port budgets count from the tree's mean
# arrival and loads set before it are timed wrongly.
read_spef ${final_stem}_$corner.spef
set ::clock_tree_built 1

switch $::env(CPS_VIEW) {
  sdc {
    # OpenSTA passes no edge through a clock gate whose test enable is held
    # high, so in scan shift check_setup finds the gated registers
    # unconstrained, although sign-off times them. The file is sourced plainly.
    source $::env(CPS_SDC)
    write_sdc -no_timestamp $views_dir/[file tail $::env(CPS_SDC)]
  }
  liberty {
    # write_timing_model counts the driving cell of the clock port into every
    # arc, so the model is written from the constraints without drivers.
    set source [open $::env(CPS_SDC)]
    set lines {}
    foreach line [split [read $source] \n] {
      if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend lines $line
      }
    }
    close $source
    set model_sdc $::env(CPS_REPORTS)/[file rootname [file tail $::env(CPS_SDC)]]_model_$corner.sdc
    set target [open $model_sdc w]
    puts $target [join $lines \n]
    close $target
    read_constraints $model_sdc
    write_timing_model -library_name ${design_name}_$corner -cell_name $top_module \
      $views_dir/${design_name}_$corner.lib
  }
}
