source scripts/read_design.tcl

set corner $::env(CPS_CORNER)
set out $::env(CPS_OUT)
set block [read_design $::env(CPS_IN)]
foreach library $corner_liberty($corner) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $sdc_func
set parasitics [load_parasitics $::env(CPS_SPEF) $out/parasitics_$corner.spef]

# a built tree has buffers or inverters between the clock port and the clock gates and registers
set repeaters 0
set nets [list [[$block findBTerm clk] getNet]]
set seen [dict create]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} $master_name]} continue
    if {![string match ICG* $master_name]} {
      incr repeaters
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
  }
}
if {$repeaters == 0} {
  puts "clock_report: $corner no clock tree in $::env(CPS_IN)"
  exit 1
}

# latest rising arrival at every register and macro clock pin
sta::find_timing 1
set unclocked {}
set arrivals [dict create registers {} srams {}]
foreach pin [all_registers -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || [llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set group [expr {[get_property [$pin instance] ref_name] in $macros ? "srams" : "registers"}]
  dict lappend arrivals $group [expr {1e12 * [$path arrival]}]
}

puts "clock_report: $corner corner, propagated clock, $repeaters buffers and inverters on the clock nets, parasitics $parasitics"
set all {}
foreach group {registers srams} {
  set values [dict get $arrivals $group]
  if {[llength $values] == 0} continue
  lappend all {*}$values
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clock_report: %s %-9s %6d pins  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
    $corner $group [llength $values] $low $high $mean [expr {$high - $low}]]
}
if {[llength $all] > 0} {
  puts [format "clock_report: %s all       %6d pins  skew %5.1f ps" $corner [llength $all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
if {[llength $unclocked] > 0 || [llength $all] == 0} {
  puts "clock_report: $corner [llength $unclocked] clock pins get no clock, such as [join [lrange $unclocked 0 2] {, }]"
  exit 1
}
