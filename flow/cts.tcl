set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
file mkdir $reports

# slow corner for setup, fast corner for hold
set corners [lsort -unique [concat $setup_corner $hold_corners]]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_liberty($corner) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(CPS_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_constraints $sdc_func
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock gate cluster
# Every gate sits beside the clock root at the die centre with its enable flop
# next to it. If placement left them elsewhere they are moved here, because an
# enable has almost no clock latency to hide behind.
set die [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2}]
set root_y [expr {([$die yMin] + [$die yMax]) / 2}]
set cluster_radius 10.0

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "no clock gates found"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set outside 0
foreach gate $gates {
  lassign [centre $gate] x y
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  if {[microns $distance] > $cluster_radius} {
    incr outside
  }
}

if {$outside > 0} {
  puts "cts: $outside of [llength $gates] clock gates lie over $cluster_radius um from the die centre, placing the cluster"
  set columns 4
  set column_pitch 3.0
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {([llength $gates] + $columns - 1) / $columns}]
  set index 0
  foreach gate $gates {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [expr {$root_x + round(($column - $columns / 2.0) * $column_pitch * $dbu)}]
    set y [expr {$root_y + ($row - $rows / 2) * $row_height}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set enable_net [[$gate findITerm ENA] getNet]
    foreach iterm [$enable_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [is_flop [[$driver getMaster] getName]]} {
        $driver setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
        $driver setPlacementStatus PLACED
      }
    }
    incr index
  }
  detailed_placement
}

# sram clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off before the tree is built
# and hung on their own domain's register tree after it.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend sram_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# clock tree
set root_buffer [lindex $clock_buffers end]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
  -sink_clustering_enable -repair_clock_nets

# every net of the buffered tree below a root net, and the flops it clocks
proc clock_tree {root_net} {
  set tree_nets {}
  set flops {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^BUF} $master_name]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[is_flop $master_name]} {
        lappend flops $inst
      }
    }
  }
  return [list $tree_nets $flops]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# leaf splitting
# The beam-row registers lie in a line beside the broadcast trunk, and one leaf
# buffer for seven of them gave 66 ps of clock pin slew at TT against a limit of
# 60. A leaf whose worst pin slew at SS is over the limit below is cut in two
# across its longer side, and the far half gets a copy of the leaf buffer on the
# same parent net, so that every register keeps the same number of stages.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set leaf_slew_limit 55.0
set split_leaves {}
set split_index 0
set gate_outputs [list [[$block findBTerm clk] getNet]]
foreach gate $gates {
  lappend gate_outputs [[$gate findITerm GCLK] getNet]
}
foreach root_net $gate_outputs {
  foreach net [lindex [clock_tree $root_net] 0] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue

    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_flop [[[$iterm getInst] getMaster] getName]]} continue
      lappend sinks $iterm
      set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
    }
    if {$worst <= $leaf_slew_limit || [llength $sinks] < 2} continue
    if {[llength $sinks] != [llength [$net getITerms]] - 1} continue

    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_span >= $y_span ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap iterm $sinks {
      list $iterm [lindex [centre [$iterm getInst]] $axis]
    }]]
    set half [expr {[llength $ordered] / 2}]
    set groups [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]]

    set parent [[$buffer findITerm A] getNet]
    set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$split_index]
    set copy_net [odb::dbNet_create $block clknet_split_$split_index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $copy_net
    foreach entry [lindex $groups 1] {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $copy_net
    }

    # each buffer goes to the middle of its own half
    foreach group $groups inst [list $buffer $copy] {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign [centre [[lindex $entry 0] getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $group]
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
    lappend split_leaves [list [$net getName] [llength $sinks] $worst]
    incr split_index
  }
}

# clock buffers off the rail ends
# A row's rails are fed only by the M9 straps that cross its own segment, so
# between a segment end and its outermost straps they are fed from one side.
# Two BUFx12 stacked on one rail there, 11.7 um from its via stack, drew 49 uA
# at full clock rate and gave 15.1 mV of VSS drop. A buffer inside the tree in
# such an end is therefore moved inward until both of its straps are within
# the reach below, so that such a pair drops at most 7 mV on the rail. Leaf
# buffers stay among their registers, because moving them raised the clock
# pin slew from 53 to 75 ps.
set strap_reach 5.0
set reach [expr {round($strap_reach * $dbu)}]
set straps {}
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  lappend straps [lsort -integer $centres]
}

set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set rail_end_buffers 0
foreach root_net $gate_outputs {
  foreach net [lindex [clock_tree $root_net] 0] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_flop [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    if {$leaf} continue
    lassign [centre $buffer] x y
    set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    if {![dict exists $segments $row_y]} continue

    # the segment nearest the buffer in its row
    set nearest {}
    set nearest_distance {}
    foreach segment [dict get $segments $row_y] {
      lassign $segment x0 x1
      set distance [expr {max($x0 - $x, $x - $x1, 0)}]
      if {$nearest eq {} || $distance < $nearest_distance} {
        set nearest $segment
        set nearest_distance $distance
      }
    }
    lassign $nearest x0 x1

    # the outermost strap of each net inside the segment
    set low {}
    set high {}
    foreach centres $straps {
      set inside {}
      foreach centre $centres {
        if {$centre > $x0 && $centre < $x1} {
          lappend inside $centre
        }
      }
      if {[llength $inside] == 0} continue
      lappend low [lindex $inside 0]
      lappend high [lindex $inside end]
    }
    if {[llength $low] < 2} continue
    set low [tcl::mathfunc::max {*}$low]
    set high [tcl::mathfunc::min {*}$high]

    set half_width [expr {[[$buffer getMaster] getWidth] / 2}]
    set target [expr {min(max($x, $low - $reach, $x0 + $half_width), $high + $reach, $x1 - $half_width)}]
    if {$target == $x && $nearest_distance == 0} continue
    $buffer setLocation [expr {$target - $half_width}] $row_y
    $buffer setPlacementStatus PLACED
    incr rail_end_buffers
  }
}
puts "cts: $rail_end_buffers clock buffers moved in from the rail ends"

if {$split_index > 0 || $rail_end_buffers > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# registers that drive a macro's inputs through logic, for one of its clock pins
# The regfile's read pins and read clock start with r and its write pins and
# write clock with w, so a macro with two clocks splits its inputs by that letter.
proc macro_writers {iterm} {
  set inst [$iterm getInst]
  set clocks 0
  foreach other [$inst getITerms] {
    if {[[$other getMTerm] getSigType] eq "CLOCK"} {
      incr clocks
    }
  }
  set side [string index [[$iterm getMTerm] getName] 0]
  set work {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [[$input getMTerm] getSigType] ne "SIGNAL" || [$input getNet] eq "NULL"} continue
    if {$clocks > 1 && [string index [[$input getMTerm] getName] 0] ne $side} continue
    lappend work [$input getNet]
  }
  set seen [dict create]
  set writers {}
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      if {[dict exists $seen [$cell getName]]} continue
      dict set seen [$cell getName] 1
      if {[is_flop [[$cell getMaster] getName]]} {
        lappend writers $cell
      } elseif {![[$cell getMaster] isBlock]} {
        foreach input [$cell getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend work [$input getNet]
          }
        }
      }
    }
  }
  return $writers
}

# sram clock branches
# A macro clock pin loads 25 fF, which would slow the whole leaf it hangs on.
# Each pin therefore gets a branch of two buffers of its own: a tap buffer
# beside the driver of a net of its domain's tree, and a pin buffer just
# outside its pin edge, with the long wire between them driven by the tap.
# The tree net itself then takes only one more input.
#
# The branch's target is the mean SS arrival at the registers that write the
# macro, less the offset below. The macros need 50 ps of hold at every
# corner, and a macro clock at its writers' mean arrival took about 2,300
# hold buffers. The offset is derived in the plan (clock tree). It costs the
# SRAM input paths as much setup, of which they have over 200 ps, and the
# read paths out of the macros gain it.
set sram_clock_offset 120.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set sram_trees {}
foreach entry $sram_pins {
  lassign $entry iterm net_name
  set nets [lindex [clock_tree [$block findNet $net_name]] 0]
  set writers [macro_writers $iterm]
  if {[llength $writers] == 0} {
    error "no register writes [pin_name $iterm]"
  }
  set sum 0.0
  foreach writer $writers {
    set sum [expr {$sum + [arrival [$writer findITerm CLK]]}]
  }
  set writer_mean [expr {$sum / [llength $writers]}]
  lappend sram_trees [list $iterm $nets $writer_mean [expr {$writer_mean - $sram_clock_offset}]]
}

# Candidates are ranked by the arrival at their driver plus an allowance for
# both buffers and the wire, and the best eight are tried in turn on the
# placement estimate.
set buffer_delay 15.0
set wire_delay_per_um 0.15
proc ranked_nets {nets x y target count} {
  global buffer_delay wire_delay_per_um
  set ranked {}
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    lassign [centre [$driver getInst]] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    set predicted [expr {[arrival $driver] + 2.0 * $buffer_delay + $wire_delay_per_um * [microns $distance]}]
    lappend ranked [list $net $distance [expr {abs($predicted - $target)}]]
  }
  return [lrange [lsort -real -index 2 $ranked] 0 [expr {$count - 1}]]
}

# The macro clock pin is a heavy load: a BUFx4 took 75 ps and gave 90 ps of
# slew into it at SS, so the pin buffer is the largest clock buffer.
set pin_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set tap_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
set pin_clearance 6.0
set candidates 8
set sram_buffers {}
set index 0
foreach entry $sram_trees {
  lassign $entry iterm nets writer_mean target
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set x [expr {$pin_x + $outward * round($pin_clearance * $dbu)}]
  set buffer [odb::dbInst_create $block $pin_buffer_master sram_clkbuf_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block sram_clknet_$index]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set tap [odb::dbInst_create $block $tap_buffer_master sram_clktap_$index]
  $tap setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sram_clkbranch_$index]
  $branch setSigType CLOCK
  [$tap findITerm Y] connect $branch
  [$buffer findITerm A] connect $branch
  lappend sram_buffers [list $iterm $tap [ranked_nets $nets $x $pin_y $target $candidates] $writer_mean $target $buffer]
  incr index
}

# Each tap switches its long branch every cycle. Beside the gate cluster the
# seventeen taps raised the static drop there over the limit (run r5 record),
# so a tap stands on the line from its driver to its pin buffer, a set distance
# from the driver, and the driver keeps only the short stub to the tap's input.
set tap_standoff 25.0
proc hang_tap {tap net buffer} {
  global tap_standoff dbu
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [centre [[net_driver $net] getInst]] driver_x driver_y
  lassign [centre $buffer] buffer_x buffer_y
  set length [expr {abs($buffer_x - $driver_x) + abs($buffer_y - $driver_y)}]
  set fraction 0.0
  if {$length > 0} {
    set fraction [expr {min(0.5, $tap_standoff * $dbu / $length)}]
  }
  $tap setLocation [expr {round($driver_x + $fraction * ($buffer_x - $driver_x))}] \
    [expr {round($driver_y + $fraction * ($buffer_y - $driver_y))}]
}

set trials [dict create]
for {set trial 0} {$trial < $candidates} {incr trial} {
  foreach entry $sram_buffers {
    lassign $entry iterm tap ranked writer_mean target buffer
    hang_tap $tap [lindex [lindex $ranked [expr {min($trial, [llength $ranked] - 1)}]] 0] $buffer
  }
  estimate_parasitics -placement
  foreach entry $sram_buffers {
    lassign $entry iterm
    dict lappend trials [pin_name $iterm] [arrival $iterm]
  }
}

set sram_report {}
foreach entry $sram_buffers {
  lassign $entry iterm tap ranked writer_mean target buffer
  set best 0
  set arrivals [dict get $trials [pin_name $iterm]]
  for {set trial 0} {$trial < [llength $ranked]} {incr trial} {
    if {abs([lindex $arrivals $trial] - $target) < abs([lindex $arrivals $best] - $target)} {
      set best $trial
    }
  }
  lassign [lindex $ranked $best] net distance
  hang_tap $tap $net $buffer
  lappend sram_report [list $iterm $net [microns $distance] $writer_mean $target $tap]
}

# the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# timing repair
# Setup is repaired with a little margin for routing. The hold cells are
# barred with the other weak cells, so they are released for hold repair only.
# Hold margins by class are derived in the plan (routing and repair).
set setup_margin 10
set hold_margin 0
set sram_hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use $hold_cells
set sram_clock_pins [set_sram_hold_margin [expr {$sram_hold_margin - $hold_margin}]]
repair_timing -hold -hold_margin $hold_margin -verbose
unset_clock_uncertainty -hold $sram_clock_pins
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set clock_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop [$master getName]] && ![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      lappend clock_sinks [list [$master isBlock] "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# The slow corner gives every late arrival and the fast corner every early
# one, so late arrivals are read as SS and early arrivals as FF.
proc arrival_summary {pins property} {
  set values {}
  foreach pin $pins {
    lappend values [get_property [get_pins $pin] $property]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0 0]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  return [list $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
}

set register_pins {}
set macro_pins {}
foreach sink $clock_sinks {
  lassign $sink is_macro pin
  if {$is_macro} {
    lappend macro_pins $pin
  } else {
    lappend register_pins $pin
  }
}

# registers on port paths
set port_cells {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_cells [get_full_name [get_cells -quiet -of_objects [$path_end pin]]]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_cells [get_full_name [get_cells -quiet -of_objects [[[$path_end path] start_path] pin]]]
}
set port_registers {}
foreach cell [lsort -unique $port_cells] {
  if {$cell eq ""} continue
  foreach pin [get_pins -of_objects [get_cells $cell]] {
    if {[get_property $pin is_register_clock]} {
      lappend port_registers [get_full_name $pin]
    }
  }
}

# domains, the free clock and one for each gate
set domains [list free [[$block findBTerm clk] getNet]]
foreach gate $gates {
  lappend domains [$gate getName] [[$gate findITerm GCLK] getNet]
}

set slvt 0
set cells 0
set clock_buffer_count 0
set hold_buffer_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffer_count
  }
  if {[lsearch $hold_cells [$master getName]] >= 0 || [string match hold* [$inst getName]]} {
    incr hold_buffer_count
  }
}

set report [open $reports/cts.txt w]
puts $report "corner  setup wns ps  setup tns ps  hold wns ps  hold tns ps"
foreach corner $corners {
  puts $report [format "%-6s  %12.1f  %12.1f  %11.1f  %11.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
puts $report ""
puts $report "clock arrival ps        count       min      mean       max    spread"
foreach {label property} [list "$setup_corner late" arrival_max_rise "[lindex $hold_corners 0] early" arrival_min_rise] {
  foreach {group pins} [list registers $register_pins macros $macro_pins all [concat $register_pins $macro_pins] "port registers" $port_registers] {
    lassign [arrival_summary $pins $property] count low mean high spread
    puts $report [format "%-8s %-14s %6d %9.1f %9.1f %9.1f %9.1f" $label $group $count $low $mean $high $spread]
  }
}
set slew 0.0
foreach pin [concat $register_pins $macro_pins] {
  set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
}
puts $report ""
puts $report "clock pin slew ps       [format %.1f $slew] ($setup_corner)"
puts $report ""
puts $report "$setup_corner late arrival ps by domain   count       min      mean       max"
foreach {domain net} $domains {
  set pins {}
  foreach flop [lindex [clock_tree $net] 1] {
    lappend pins [pin_name [$flop findITerm CLK]]
  }
  lassign [arrival_summary $pins arrival_max_rise] count low mean high
  puts $report [format "%-38s %6d %9.1f %9.1f %9.1f" $domain $count $low $mean $high]
}
puts $report ""
puts $report "clock buffers           $clock_buffer_count"
puts $report "hold buffers            $hold_buffer_count"
puts $report "split leaves            [llength $split_leaves]"
puts $report "rail end buffers moved  $rail_end_buffers"
puts $report "standard cells          $cells"
puts $report "slvt share              [format %.3f [expr {double($slvt) / $cells}]]"
puts $report ""
puts $report "sram clock offset ps    [format %.1f $sram_clock_offset]"
puts $report "sram clock pin, tree net, driver distance um, writers' mean ps, target ps, pin arrival ps, offset ps, tap x y um"
foreach entry $sram_report {
  lassign $entry iterm net distance writer_mean target tap
  set pin_arrival [arrival $iterm]
  lassign [centre $tap] tap_x tap_y
  puts $report [format "%s %s %.1f %.1f %.1f %.1f %.1f %.1f %.1f" [pin_name $iterm] [$net getName] $distance $writer_mean $target \
    $pin_arrival [expr {$writer_mean - $pin_arrival}] [microns $tap_x] [microns $tap_y]]
}
puts $report ""
puts $report "split leaf, registers, worst slew ps before"
foreach entry $split_leaves {
  puts $report [format "%s %d %.1f" {*}$entry]
}
close $report

report_clock_skew -setup > $reports/clock_skew.txt
report_cts -out_file $reports/cts_tree.txt
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -format end > $reports/setup_paths.txt
report_checks -path_delay max -scenes $setup_corner -format full_clock_expanded >> $reports/setup_paths.txt
foreach corner $hold_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format end > $reports/hold_paths_$corner.txt
}

write_db $::env(CPS_OUT)
