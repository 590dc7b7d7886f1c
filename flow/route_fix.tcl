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

set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.25

# parasitics extracted from the routed database in a session of their own
foreach corner $corners {
  read_spef -corner $corner $::env(CPS_SPEF)
}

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
if {$worst_hold < $hold_margin || [dict size $slow_clock_nets] > 0 || [sta::max_slew_violation_count] > 0} {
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

  # slew and capacitance on the extracted wires
  # A repeater of the global-route repair drove 49 pins at 320.2 ps at FF once
  # extracted, against the Liberty limit of 320 ps (run r2).
  repair_design -slew_margin 10 -cap_margin 10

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
    set groups [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]]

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
      set count [llength $group]
      set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double($count))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double($count))}]
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
    }
    lappend clock_fixes [list $net_name $slew "split, [llength [lindex $groups 1]] of [llength $sinks] registers to [$copy getName]"]
    incr split_index
  }

  detailed_placement
  check_placement -verbose

  # cells that are new, moved or resized, and nets that gained or lost a pin,
  # lose their wires and are routed again
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name]} {
      lassign [dict get $old_insts $name] status location master
      $inst setPlacementStatus $status
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    } else {
      incr new_cells
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] $net
      }
    }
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
puts $report "hold margin ps          $hold_margin"
puts $report "new cells               $new_cells"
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
