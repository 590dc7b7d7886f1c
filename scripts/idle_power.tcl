source scripts/read_design.tcl

set out $::env(CPS_OUT)
read_design $::env(CPS_IN)
foreach library $corner_liberty(TT) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $sdc_func
set parasitics [load_parasitics $::env(CPS_SPEF) $out/parasitics.spef]
puts "idle_power: TT corner, parasitics $parasitics"

# standard cells are the total less macros and pads
# design_power gives internal, switching, leakage and total for the whole design and then each group
set scene [lindex [sta::scenes] 0]
foreach run {workload idle} {
  read_saif -scope idle_power_top/tb/dut $out/$run.saif
  report_activity_annotation > $out/$run.annotation.txt
  set channel [open $out/$run.annotation.txt]
  set annotation [read $channel]
  close $channel
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
    puts "idle_power: $run.saif annotates no pin"
    exit 1
  }
  set coverage [expr {100.0 * $annotated / ($annotated + $missing)}]
  if {$coverage < 95.0} {
    puts [format "idle_power: %s.saif gives the activity of %.1f%% of the pins, short of 95%%" $run $coverage]
    exit 1
  }
  set power [sta::design_power $scene]
  lassign [lrange $power 3 end] total - - - sequential - - - combinational - - - clock - - - macros - - - pads
  set cells($run) [expr {$total - $macros - $pads}]
  puts [format "idle_power: %-8s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, %.1f%% of pins annotated" \
    $run [expr {1e3 * $cells($run)}] [expr {1e3 * $sequential}] [expr {1e3 * $combinational}] [expr {1e3 * $clock}] \
    [expr {1e3 * $macros}] $coverage]
}

if {$cells(workload) <= 0.0} {
  puts "idle_power: the workload run gives no standard-cell power"
  exit 1
}
set ratio [expr {100.0 * $cells(idle) / $cells(workload)}]
puts [format "idle_power: idle over workload %.2f%% (limit 15%%)" $ratio]
if {$ratio > 15.0} {
  exit 1
}
