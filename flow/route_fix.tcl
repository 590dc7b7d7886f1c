set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
file mkdir $reports

# TT is read as well, for the clock pin slew
set corners [lsort -unique [concat $setup_corner $hold_corners TT]]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_liberty($corner) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(CPS_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics extracted from the routed database in a session of their own
# They are read ahead of the constraints, because the port budgets take their
# reference register from the clock arrivals as timed when the sdc is read.
foreach corner $corners {
  read_spef -corner $corner $::env(CPS_SPEF)
}

set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.25

proc slack_table {} {
  global corners
  set lines [list "corner  setup wns ps  setup tns ps  hold wns ps  hold tns ps"]
  foreach corner $corners {
    lappend lines [format "%-6s  %12.1f  %12.1f  %11.1f  %11.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  return [join $lines \n]
}

set before [slack_table]
foreach corner $hold_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format end > $reports/hold_before_$corner.txt
}

# clock pins over the slew target
# The slew limit on clock pins is 60 ps at TT, and the placement estimate of the
# clock wires reads low on long leaves. Here the routed slew is known, so a
# macro pin's own buffer is sized up, and a leaf of registers is cut in two
# across its longer side, with the far half on a copy of the leaf buffer from
# the same parent net, so that every register keeps the same number of stages.
set clock_slew_target 55.0

proc tt_slew {pin_name} {
  sta::redirect_string_begin
  report_slews -scenes TT [get_pins $pin_name]
  set report [sta::redirect_string_end]
  set worst 0.0
  foreach {all late} [regexp -all -inline {[0-9.]+:([0-9.]+)} $report] {
    set worst [expr {max($worst, $late)}]
  }
  return $worst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

source $flow_dir/neighbour_nets.tcl

# signal input pins of logic cells without a net
proc open_input_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# first index from start whose cell and net names are both unused
# A database that this stage has repaired before, such as the ECO's start,
# already holds the names of that repair.
proc free_index {start cell_prefix net_prefix} {
  set block [ord::get_db_block]
  set index $start
  while {[$block findInst $cell_prefix$index] ne "NULL" || [$block findNet $net_prefix$index] ne "NULL"} {
    incr index
  }
  return $index
}

# sinks split in two across the longer side of their box
proc split_sinks {sinks} {
  set ordered {}
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    lappend ordered [list $iterm $x $y]
  }
  set xs [lmap entry $ordered {lindex $entry 1}]
  set ys [lmap entry $ordered {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lsort -integer -index $axis $ordered]
  set half [expr {[llength $ordered] / 2}]
  return [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]]
}

proc group_centre {group} {
  set count [llength $group]
  set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double($count))}]
  return [list $x $y]
}

# signal pins near the slew limit
# Liberty allows 320 ps. Nets are split from 80% of the limit, so that every pin
# ends at least 10% inside it once the split nets are routed again.
set slew_split_fraction 0.8
set slew_buffer BUFx4_ASAP7_75t_L
set slew_index 0
sta::redirect_string_begin
report_check_types -max_slew -max_count 5000 -verbose
set slew_report [sta::redirect_string_end]
if {![regexp {max slew} $slew_report]} {
  error "no slew report"
}
set slow_signal_nets [dict create]
foreach {- pin_name limit slew} [regexp -all -inline {Pin (\S+) [v^](?: \(corner \S+\))?\s+max slew\s+([0-9.]+)\s+slew\s+([0-9.]+)} $slew_report] {
  if {$slew < $slew_split_fraction * $limit} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "slew report names $pin_name, which is not found"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $slow_signal_nets $name] || [dict get $slow_signal_nets $name] < $slew} {
    dict set slow_signal_nets $name $slew
  }
}

set slow_clock_nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF)} [$master getName]] && ![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    set slew [tt_slew "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$slew > $clock_slew_target} {
      set net [$iterm getNet]
      set name [$net getName]
      if {![dict exists $slow_clock_nets $name] || [dict get $slow_clock_nets $name] < $slew} {
        dict set slow_clock_nets $name $slew
      }
    }
  }
}

# hold repair on the routed database
# The routed hold slack is a few ps short of the global-route estimate, mostly
# at SRAM data inputs. Hold is repaired again on the extracted wires with a
# small margin, since every buffer costs a reroute of its nets. Cells that were
# already placed are locked, so that only new, moved and resized cells move.
set hold_margin 5
set worst_hold [tcl::mathfunc::min {*}[lmap corner $hold_corners {sta::worst_slack -scene $corner -min}]]

set clock_fixes {}
set new_cells 0
set dirty [dict create]
set violations 0
set setup_margin 5
set worst_setup [sta::worst_slack -scene $setup_corner -max]

set split_nets {}
set neighbours {}
set no_access {}
if {$worst_hold < $hold_margin || $worst_setup < $setup_margin || [dict size $slow_clock_nets] > 0 || [dict size $slow_signal_nets] > 0} {
  set open_inputs [open_input_count]
  set old_insts [dict create]
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
  }
  set net_pins [dict create]
  foreach net [$block getNets] {
    dict set net_pins [$net getName] [llength [$net getITerms]]
  }

  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental

  # slow signal nets
  # repair_design finds these on the extracted wires but buffers with the
  # placement estimate, which sees nothing to mend (run r3: 3 nets found, none
  # changed). The far half of the loads, split across the longer side of
  # their box, moves to a buffer at its own centroid. A buffer driver gets a
  # copy on its own input net, so the stage count stays the same.
  foreach net_name [dict keys $slow_signal_nets] {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      lappend split_nets [list $net_name [dict get $slow_signal_nets $net_name] "no driver, left"]
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    lassign [centre [$driver getInst]] driver_x driver_y
    if {[llength $sinks] == 1} {
      # a net of one load has no far half, so it gets a repeater halfway along
      lassign [centre [[lindex $sinks 0] getInst]] load_x load_y
      set far_group [list [list [lindex $sinks 0] $load_x $load_y]]
      set buffer_x [expr {round(($driver_x + $load_x) / 2.0)}]
      set buffer_y [expr {round(($driver_y + $load_y) / 2.0)}]
    } else {
      set groups [split_sinks $sinks]
      set far_index 0
      set far_distance -1
      foreach group $groups index {0 1} {
        lassign [group_centre $group] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $far_distance} {
          set far_distance $distance
          set far_index $index
        }
      }
      set far_group [lindex $groups $far_index]
      lassign [group_centre $far_group] buffer_x buffer_y
      # A buffer at the far loads leaves the long wire on the driver when every
      # load is far from it (run r6: an AO21x1 56 um from both of its loads read
      # 261 ps before the split and 257 ps after it). A net of up to four loads
      # that all lie farther from the driver than their box is long gets one
      # repeater halfway to their centre instead, which takes every load.
      set entries [concat {*}$groups]
      set xs [lmap entry $entries {lindex $entry 1}]
      set ys [lmap entry $entries {lindex $entry 2}]
      set box_side [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      set nearest [tcl::mathfunc::min {*}[lmap entry $entries {expr {abs([lindex $entry 1] - $driver_x) + abs([lindex $entry 2] - $driver_y)}}]]
      if {[llength $entries] <= 4 && $nearest > $box_side} {
        set far_group $entries
        lassign [group_centre $far_group] load_x load_y
        set buffer_x [expr {round(($driver_x + $load_x) / 2.0)}]
        set buffer_y [expr {round(($driver_y + $load_y) / 2.0)}]
      }
    }

    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    set slew_index [free_index $slew_index slewbuf_fix_ slewnet_fix_]
    set buffer_name slewbuf_fix_$slew_index
    set buffer_net slewnet_fix_$slew_index
    if {[regexp {^BUF} $driver_master] && [llength $far_group] < [llength $sinks]} {
      set buffer_master $driver_master
      set input_net [[$driver_inst findITerm A] getNet]
      set how "copy of $driver_master on [$input_net getName]"
    } else {
      set buffer_master $slew_buffer
      set input_net $net
      set how "$slew_buffer after [$driver_inst getName]"
    }
    # make_net gives no database net in this build, so the net is made in the database
    make_instance $buffer_name [lindex [get_lib_cells */$buffer_master] 0]
    odb::dbNet_create $block $buffer_net
    connect_pin [$input_net getName] $buffer_name/A
    connect_pin $buffer_net $buffer_name/Y
    foreach entry $far_group {
      set pin_name "[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]"
      disconnect_pin $net_name $pin_name
      connect_pin $buffer_net $pin_name
    }
    set moved_net [$block findNet $buffer_net]
    if {$moved_net eq "NULL" || [llength [$moved_net getITerms]] != [llength $far_group] + 1} {
      error "split of $net_name left $buffer_net without its [llength $far_group] loads and driver"
    }
    set buffer [$block findInst $buffer_name]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    lappend split_nets [list $net_name [dict get $slow_signal_nets $net_name] \
      "[llength $far_group] of [llength $sinks] loads to $buffer_name, $how"]
    incr slew_index
  }

  # setup on the extracted wires
  # Port paths read up to 2 ps pessimistic here against one corner a session,
  # because the reference register of the port budgets is chosen for all
  # corners at once (run r4 record), so the margin covers that offset.
  repair_timing -setup -setup_margin $setup_margin -verbose

  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use $hold_cells

  # clock edits after hold repair, whose parasitics they would upset
  set split_index 0
  dict for {net_name slew} $slow_clock_nets {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend clock_fixes [list $net_name $slew "not driven by a buffer, left"]
      continue
    }
    set buffer [$driver getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }

    if {[llength $sinks] == 1} {
      set stronger [[ord::get_db] findMaster [lindex $clock_buffers end]]
      $buffer setPlacementStatus PLACED
      replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */[$stronger getName]] 0]
      lappend clock_fixes [list $net_name $slew "buffer sized to [$stronger getName]"]
      continue
    }

    set groups [split_sinks $sinks]

    set split_index [free_index $split_index clkbuf_fix_ clknet_fix_]
    set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_fix_$split_index]
    set copy_net [odb::dbNet_create $block clknet_fix_$split_index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach entry [lindex $groups 1] {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $copy_net
    }

    # each buffer goes to the middle of its own half
    foreach group $groups inst [list $buffer $copy] {
      lassign [group_centre $group] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
    }
    lappend clock_fixes [list $net_name $slew "split, [llength [lindex $groups 1]] of [llength $sinks] registers to [$copy getName]"]
    incr split_index
  }

  # A cell that repair sized up in place may overlap its locked neighbours,
  # so resized cells are free to move in legalization.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name] && [lindex [dict get $old_insts $name] 2] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  check_placement -verbose

  # cells that are new, moved or resized, and nets that gained or lost a pin,
  # lose their wires and are routed again
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name]} {
      lassign [dict get $old_insts $name] status location master
      $inst setPlacementStatus $status
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    } else {
      incr new_cells
    }
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] $net
      }
    }
  }

  # neighbours of changed cells
  # A new cell beside an old one can leave an old wire's pin access unusable,
  # and the router then stops with DRT-1231 on a net that was not touched
  # (run r6, at a scan enable pin), so the nets of the neighbours are routed
  # again too.
  set neighbours [neighbour_nets $changed]
  dict for {name net} [lindex $neighbours 1] {
    dict set dirty $name $net
  }
  set neighbours [dict keys [lindex $neighbours 0]]

  # cells that the router of an earlier session of this stage found without
  # access point, after its first rip-up passes (make runs the stage again)
  set no_access {}
  if {[info exists ::env(CPS_NO_ACCESS)]} {
    set source [open $::env(CPS_NO_ACCESS)]
    foreach pin [split [string trim [read $source]] \n] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "no cell for $pin in $::env(CPS_NO_ACCESS)"
      }
      lappend no_access $inst
    }
    close $source
    set extra [neighbour_nets $no_access]
    dict for {name net} [lindex $extra 1] {
      dict set dirty $name $net
    }
    lappend neighbours {*}[dict keys [lindex $extra 0]]
  }

  # nets that gained or lost a pin lose their wires and are routed again
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
      dict set dirty $name $net
    }
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt

  set_thread_count $threads
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]

  set fill_cells {}
  foreach vt $vt_used {
    lappend fill_cells FILLER_ASAP7_75t_$vt_suffix($vt) FILLERxp5_ASAP7_75t_$vt_suffix($vt)
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  if {[open_input_count] != $open_inputs} {
    write_db $reports/route_fix_failed.odb
    error "the repair left [expr {[open_input_count] - $open_inputs}] more input pins without a net"
  }
}

# the slack after repair reads the new nets' wires as estimates
set report [open $reports/route_fix.txt w]
puts $report "before, extracted parasitics"
puts $report $before
puts $report ""
puts $report "after, extracted parasitics and estimates on the new nets"
puts $report [slack_table]
puts $report ""
puts $report "clock pins over $clock_slew_target ps at TT, by net"
foreach entry $clock_fixes {
  puts $report [format "%s %.1f %s" {*}$entry]
}
puts $report ""
puts $report "signal nets over [expr {round(100 * $slew_split_fraction)}]% of the slew limit, by net"
foreach entry $split_nets {
  puts $report [format "%s %.1f %s" {*}$entry]
}
puts $report ""
puts $report "setup margin ps         $setup_margin"
puts $report "hold margin ps          $hold_margin"
puts $report "new cells               $new_cells"
puts $report "neighbour cells         [llength [lsort -unique $neighbours]]"
puts $report "cells without access    [llength $no_access]"
puts $report "nets routed again       [dict size $dirty]"
puts $report "router violations       $violations"
close $report

if {$violations > 0} {
  write_db $reports/route_fix_failed.odb
  error "detailed route left $violations violations, see $reports/route_drc.rpt"
}
if {![design_is_routed -verbose]} {
  error "some nets are not routed"
}

write_db $::env(CPS_OUT)
