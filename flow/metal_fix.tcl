set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
file mkdir $reports

foreach lib $corner_liberty($setup_corner) {
  read_liberty $lib
}
read_db $::env(CPS_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $::env(CPS_SPEF)
set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# signal pins over 80% of the slew limit
# New wires beside an unchanged net add coupling to it, so the routed metal
# ECO can push a net past the target that the ECO design kept (run m2).
set slew_fraction 0.8
sta::redirect_string_begin
report_check_types -max_slew -max_count 5000 -verbose
set slew_report [sta::redirect_string_end]
if {![regexp {max slew} $slew_report]} {
  error "no slew report"
}
set slow_nets [dict create]
foreach {- pin_name limit slew} [regexp -all -inline {Pin (\S+) [v^](?: \(corner \S+\))?\s+max slew\s+([0-9.]+)\s+slew\s+([0-9.]+)} $slew_report] {
  if {$slew < $slew_fraction * $limit} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "slew report names $pin_name, which is not found"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
    error "clock or supply pin $pin_name is over [expr {round(100 * $slew_fraction)}]% of its slew limit"
  }
  set name [$net getName]
  if {![dict exists $slow_nets $name] || [dict get $slow_nets $name] < $slew} {
    dict set slow_nets $name $slew
  }
}

# free spare buffers
set free_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_gate\d+$} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} {
    lappend free_buffers [$inst getName]
  }
}

# a spare buffer behind the driver of each slow net
# The buffer takes every load, so the driver sees a short wire and the
# buffer's x2 drive takes the long one. It must stand within 20 um of the
# driver, the reach of the spare groups.
set reach [expr {20 * $dbu}]
set dirty [dict create]
set rows {}
dict for {name slew} $slow_nets {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    error "slow net $name has no driver or reaches a port"
  }
  lassign [centre [$driver getInst]] driver_x driver_y
  set best ""
  foreach buffer $free_buffers {
    lassign [centre [$block findInst $buffer]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare buffer within 20 um of the driver of $name"
  }
  set free_buffers [lsearch -all -inline -not -exact $free_buffers $best]

  set buffer [$block findInst $best]
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    dict set dirty [[$input getNet] getName] 1
    $input disconnect
  }
  set buffered [odb::dbNet_create $block metal_fix_$name]
  # used spares are dont_touch, and one may be among the loads
  foreach iterm $loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $buffered
    $load setDoNotTouch $kept
  }
  $input connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setDoNotTouch 1
  dict set dirty $name 1
  dict set dirty [$buffered getName] 1
  lappend rows [format "%-44s %8.1f  %-20s %6.2f um  %d loads" $name $slew $best [expr {double($best_distance) / $dbu}] [llength $loads]]
}

# nothing placed, moved or resized
foreach inst [$block getInsts] {
  lassign [dict get $start_cells [$inst getName]] location master
  if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
    error "[$inst getName] moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "the cell count changed"
}

set report [open $reports/fix.txt w]
puts $report "signal nets over [expr {round(100 * $slew_fraction)}]% of the slew limit at $setup_corner: [dict size $slow_nets]"
puts $report "net                                          slew ps  spare buffer         from driver  loads"
puts $report [join $rows \n]
close $report

# the changed nets are routed again in a session of their own, by the route
# stage's script, and an unchanged database goes through as it is
if {![dict size $dirty]} {
  write_db $::env(CPS_OUT)
  return
}
foreach name [dict keys $dirty] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set patched $reports/patched.odb
write_db $patched
set channel [open $reports/dirty_nets.txt w]
puts $channel [join [lsort [dict keys $dirty]] \n]
close $channel
set log $reports/route_log.txt
if {[catch {exec env CPS_IN=$patched CPS_OUT=$::env(CPS_OUT) CPS_REPORTS=$reports openroad -no_splash -exit -threads $threads \
  $flow_dir/metal_route.tcl >& $log}]} {
  error "routing of the repaired nets failed, see $log"
}
