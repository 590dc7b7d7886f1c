set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
set corner $::env(CPS_CORNER)
set stem [file rootname $::env(CPS_IN)]

foreach lib $corner_liberty($corner) {
  read_liberty $lib
}
read_db $::env(CPS_IN)

# The spef is read ahead of the constraints, because the port budgets take
# their reference register from the clock arrivals as timed when the sdc is read.
read_spef ${stem}_$corner.spef
set ::clock_tree_built 1
read_constraints $sdc_func

# slack
set row [open $reports/timing_$corner.txt w]
puts $row [format "%-6s  %12.1f  %12.1f  %11.1f  %11.1f" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $row

# paths
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_paths_$corner.txt
report_checks -path_delay max -format full_clock_expanded >> $reports/setup_paths_$corner.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_paths_$corner.txt
report_checks -path_delay min -format full_clock_expanded >> $reports/hold_paths_$corner.txt

# ten worst slew, capacitance and fanout margins
report_check_types -max_slew -max_capacitance -max_fanout -max_count 10 -verbose > $reports/electrical_$corner.txt
