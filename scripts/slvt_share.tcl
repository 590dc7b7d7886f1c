source scripts/read_design.tcl

set block [read_design $::env(CPS_IN)]

# standard cells by vt from the library suffix, without macros and physical cells
set physical [physical_masters]
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || $name in $physical} continue
  incr cells
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    default { dict incr counts other }
  }
}
if {$cells == 0} {
  puts "slvt_share: no standard cells in $::env(CPS_IN)"
  exit 1
}

foreach vt {LVT RVT SLVT other} {
  set count [dict get $counts $vt]
  if {$count > 0 || $vt ne "other"} {
    puts [format "slvt_share: %-5s %6d cells  %5.2f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
puts [format "slvt_share: %.2f%% of %d cells are SLVT (limit 32%%)" $share $cells]
if {$share > 32.0} {
  exit 1
}
