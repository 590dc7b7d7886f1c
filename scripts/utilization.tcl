source scripts/read_design.tcl

set path $::env(CPS_IN)
if {[file extension $path] ne ".odb"} {
  puts "utilization: $path is not a database"
  exit 1
}
set block [read_design $path]
set dbu [$block getDbUnitsPerMicron]

# core
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0.0} {
  puts "utilization: $path has no core area"
  exit 1
}

# areas by kind, without fill and decap
set area [dict create cells 0.0 taps 0.0 macros 0.0]
set count [dict create cells 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    set kind cells
  } else {
    continue
  }
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr count $kind
}

puts [format "utilization: core %.2f x %.2f um, %.1f um2" $core_width $core_height $core_area]
foreach kind {cells taps macros} {
  puts [format "utilization: %-6s %6d  %9.1f um2  %5.2f%%" $kind [dict get $count $kind] [dict get $area $kind] \
    [expr {100.0 * [dict get $area $kind] / $core_area}]]
}
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set free [expr {$core_area - [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization: cells and taps over the core outside macros %.2f%%" \
  [expr {100.0 * ([dict get $area cells] + [dict get $area taps]) / $free}]]

if {[info exists ::env(MAX_PCT)] && $::env(MAX_PCT) ne ""} {
  puts [format "utilization: %.2f%% of the core (limit %s%%)" $utilization $::env(MAX_PCT)]
  if {$utilization > $::env(MAX_PCT)} {
    exit 1
  }
} else {
  puts [format "utilization: %.2f%% of the core" $utilization]
}
