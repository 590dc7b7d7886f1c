set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
file mkdir $reports

read_db $::env(CPS_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set start_cells [llength [$block getInsts]]

set dirty_file [file dirname $::env(CPS_IN)]/dirty_nets.txt
set channel [open $dirty_file]
set dirty [split [string trim [read $channel]] \n]
close $channel
if {![llength $dirty]} {
  error "the previous stage left no net to route"
}
foreach name $dirty {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name of the previous stage is not in the database"
  }
}

# every other net held as special wiring
# The incremental router of the ECO routed again 37 nets beside the 180 that
# run m2 changed, 29 clock nets among them, and walked the whole die in two
# passes of 12 minutes. Here the router gets the unchanged nets as fixed
# shapes and routes the changed ones alone, in a session of its own from DEF,
# since a special net in the database keeps no regular wiring.
set held_tool [list python3 $flow_dir/metal_held.py]
write_def $reports/start.def

# A held net that the router meets in a violation, such as a short at a pin
# that it lies beside (run m3's slew repair), is released and routed again
# with the changed nets, up to three times.
set routed_file $reports/routed_nets.txt
set routed_nets $dirty
for {set attempt 1} {1} {incr attempt} {
  set channel [open $routed_file w]
  puts $channel [join $routed_nets \n]
  close $channel
  exec {*}$held_tool held $tech_lef $reports/start.def $routed_file $reports/held.def
  set log $reports/held_route_$attempt.log
  if {![catch {exec env CPS_HELD_DEF=$reports/held.def CPS_ROUTED_DEF=$reports/routed.def CPS_REPORTS=$reports \
    openroad -no_splash -exit -threads $threads $flow_dir/metal_held_route.tcl >& $log}]} {
    break
  }
  set released {}
  if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      if {$name ni $routed_nets && $name ni $released && [$block findNet $name] ne "NULL"} {
        lappend released $name
      }
    }
    close $channel
  }
  if {$attempt == 3 || ![llength $released]} {
    error "routing of the changed nets failed, see $log"
  }
  puts "released from the held nets: $released"
  lappend routed_nets {*}$released
}
exec {*}$held_tool wires $reports/routed.def $routed_file $reports/wires.txt
file delete $reports/start.def $reports/held.def

# the new wires, written into the database
proc end_wire {} {
  global encoder
  if {$encoder ne ""} {
    $encoder end
    odb::delete_dbWireEncoder $encoder
    set encoder ""
  }
}

set encoder ""
set channel [open $reports/wires.txt]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    net {
      end_wire
      set net [$block findNet [lindex $words 1]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set encoder [odb::new_dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
    }
    path {
      $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED
    }
    point {
      if {[llength $words] == 4} {
        $encoder addPoint [lindex $words 1] [lindex $words 2] [lindex $words 3]
      } else {
        $encoder addPoint [lindex $words 1] [lindex $words 2]
      }
    }
    via {
      set via [$tech findVia [lindex $words 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $words 1]]
        if {$via eq "NULL"} {
          error "via [lindex $words 1] is not in the database"
        }
        $encoder addVia $via
      }
    }
    rect {
      $encoder addRect {*}[lrange $words 1 4]
    }
    default {
      error "unknown line in $reports/wires.txt: $line"
    }
  }
}
end_wire
close $channel

set unrouted {}
foreach name $routed_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] changed nets have no wires, such as [lindex $unrouted 0]"
}

# the fill of the start database stays, and no cell may come or go
global_connect
check_placement -verbose
if {[llength [$block getInsts]] != $start_cells} {
  error "routing changed the cell count from $start_cells to [llength [$block getInsts]]"
}

set antennas [check_antennas -report_file $reports/antenna.txt]
set routed [design_is_routed -verbose]

set report [open $reports/route.txt w]
puts $report "nets routed again       [llength $routed_nets]"
puts $report "held nets released     [expr {[llength $routed_nets] - [llength $dirty]}]"
puts $report "router violations       0, since the routing session stops on any"
puts $report "antenna violations      $antennas"
puts $report "all nets routed         $routed"
close $report

if {$antennas > 0} {
  error "$antennas antenna violations, see $reports/antenna.txt"
}
if {!$routed} {
  error "some nets are not routed"
}

write_db $::env(CPS_OUT)
