set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set reports $::env(CPS_REPORTS)
file mkdir $reports

foreach lib $corner_liberty($setup_corner) {
  read_liberty $lib
}
read_db $::env(CPS_IN)
set block [ord::get_db_block]
set db [ord::get_db]

proc plain {name} {
  string map {\\ {}} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# frozen cells by plain name, their places and the pins of every net
set frozen_insts [dict create]
set old_places [dict create]
foreach inst [$block getInsts] {
  dict set frozen_insts [plain [$inst getName]] $inst
  dict set old_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  dict set net_pins [$net getName] [llength [$net getITerms]]
}

# fillers are taken out, so that new cells find free sites
set fill [dict create]
foreach inst [$block getInsts] {
  dict set fill [$inst getName] 1
}
remove_fillers
foreach inst [$block getInsts] {
  dict unset fill [$inst getName]
}

# cones of the resynthesized netlist
set ends {}
set sources [dict create]
set cells [dict create]
set channel [open $::env(CPS_CONES)]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    end {
      lappend ends [lrange $line 1 end]
    }
    source {
      dict set sources [lindex $line 1] [lrange $line 2 end]
    }
    cell {
      dict set cells [lindex $line 1] [lrange $line 2 end]
    }
    default {
      error "unknown line in the cone file: $line"
    }
  }
}
close $channel
if {![llength $ends] || ![dict size $cells]} {
  error "the cone file holds no register or no cell"
}

# cone inputs
# A register output or a port of the frozen design drives each cone input.
set net_map [dict create]
dict for {name source} $sources {
  lassign $source kind object pin
  if {$kind eq "register"} {
    if {![dict exists $frozen_insts $object]} {
      error "cone input $object is not in the frozen design"
    }
    set iterm [[dict get $frozen_insts $object] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "cone input $object has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_in_[dict size $net_map]]
      $iterm connect $net
    }
  } else {
    set port [$block findBTerm $object]
    if {$port eq "NULL"} {
      error "cone input port $object is not in the frozen design"
    }
    set net [$port getNet]
  }
  dict set net_map $name $net
}

# centre of each lane's changed registers
set lane_registers [dict create]
foreach end $ends {
  set register [lindex $end 0]
  if {![dict exists $frozen_insts $register]} {
    error "changed register $register is not in the frozen design"
  }
  set lane -
  regexp {g_slice\[(\d+)\]} $register -> lane
  dict lappend lane_registers $lane [dict get $frozen_insts $register]
}
dict for {lane registers} $lane_registers {
  set xs [lmap inst $registers {lindex [centre $inst] 0}]
  set ys [lmap inst $registers {lindex [centre $inst] 1}]
  set lane_centre($lane) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# spare gates within reach of each lane, by function
# A spare serves a lane only within 20 um of one of the lane's changed
# registers. Run e1 used spares 60 um from the cone, and their wires cost
# about 150 ps. The pattern leaves out the tie cells, whose outputs hold the
# other spares' inputs, and the spare flops.
set dbu [$block getDbUnitsPerMicron]
set spare_reach [expr {20 * $dbu}]
set register_places [dict create]
dict for {lane registers} $lane_registers {
  dict set register_places $lane [lmap inst $registers {centre $inst}]
}
set spares [dict create]
set spares_in_reach [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_gate\d+$} [$inst getName]]} continue
  # a spare whose output already drives a net was used by an earlier change
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
  if {[lsearch -exact -not $outputs NULL] >= 0} continue
  lassign [centre $inst] x y
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} function
  dict for {lane places} $register_places {
    set nearest [lmap place $places {
      lassign $place register_x register_y
      expr {abs($x - $register_x) + abs($y - $register_y)}
    }]
    set nearest [tcl::mathfunc::min {*}$nearest]
    if {$nearest > $spare_reach} continue
    dict lappend spares $lane,$function [list [$inst getName] $x $y]
    dict lappend spares_in_reach $lane [$inst getName]
  }
}
dict for {key candidates} $spares {
  dict set spares $key [lsort -index 0 $candidates]
}

# cone cells
# Every cone cell starts as a new cell. Spares take the place of some of them
# once the new cells are placed.
set index 0
dict for {name cell} $cells {
  lassign $cell master_name lane pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for cone cell $name"
  }
  set inst [odb::dbInst_create $block $master eco_cell_$index]
  incr index
  foreach {pin net_name} $pins {
    if {![dict exists $net_map $net_name]} {
      dict set net_map $net_name [odb::dbNet_create $block eco_net_[dict size $net_map]]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] ($master_name) has no pin $pin"
    }
    $iterm connect [dict get $net_map $net_name]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "cone cell $name leaves input [[$iterm getMTerm] getName] of [$inst getName] open"
    }
  }
  dict set cells $name [list $master_name $lane $pins [$inst getName]]
}

# changed registers take the new cones
set old_drivers {}
foreach end $ends {
  lassign $end register net_name
  if {![dict exists $frozen_insts $register]} {
    error "changed register $register is not in the frozen design"
  }
  set inst [dict get $frozen_insts $register]
  set d [$inst findITerm D]
  set old_net [$d getNet]
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
    }
  }
  $d disconnect
  $d connect [dict get $net_map $net_name]
}

# dead gates
# A combinational cell none of whose outputs has a load is removed, and so in
# turn are the cells that drove only it. Registers, macros, spares and
# physical cells stay.
# The work list holds names, since a removed cell's handle must not be used.
set removed {}
set work [lmap inst $old_drivers {$inst getName}]
while {[llength $work]} {
  set inst [$block findInst [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] || [string match spare_* [$inst getName]]} continue
  set loaded 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]]} {
        set loaded 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          set loaded 1
        }
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  if {$loaded} continue
  lappend removed [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend work [[$iterm getInst] getName]
      }
    }
  }
}

# new cells
# Each starts at the centre of its lane's changed registers and then moves,
# a few times over, to the mean place of the cells it connects to. The
# detailed placer then puts it on the nearest free site, with every frozen
# cell locked.
set spread [dict create]
dict for {name cell} $cells {
  lassign $cell - lane - inst_name
  lassign $lane_centre($lane) x y
  dict set spread $inst_name [list $x $y]
}
# A cone input net also reaches frozen loads elsewhere, so only its driver
# counts there.
set input_nets [dict create]
dict for {name net} $net_map {
  if {[dict exists $sources $name]} {
    dict set input_nets [$net getName] 1
  }
}
for {set pass 0} {$pass < 10} {incr pass} {
  dict for {inst_name place} $spread {
    set inst [$block findInst $inst_name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set others [$net getITerms]
      if {[dict exists $input_nets [$net getName]]} {
        set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
      }
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $spread [$other_inst getName]]} {
          lassign [dict get $spread [$other_inst getName]] x y
        } else {
          lassign [centre $other_inst] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set spread $inst_name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

dict for {inst_name place} $spread {
  [$block findInst $inst_name] setLocation {*}$place
}

# spare gates in place of placed new cells
# Cells are taken in order of cone cell name and each gets the nearest free
# spare of its function and drive, ties by name. The spare keeps its own
# master and place, because a metal-only change must leave the base layers
# alone, and the new cell is removed.
# a spare farther off than 10 um adds over 25 ps of wire at run e1's 2.5 ps per um
set spare_offset [expr {10 * $dbu}]
set spare_distances [dict create]
set spare_cells [dict create]
set lane_spares_used [dict create]
foreach name [lsort [dict keys $cells]] {
  lassign [dict get $cells $name] master_name lane pins inst_name
  regsub {_ASAP7_75t_\w+$} $master_name {} function
  if {![dict exists $spares $lane,$function]} continue
  set inst [$block findInst $inst_name]
  lassign [centre $inst] x y
  set spare_name ""
  set spare_distance 0
  foreach candidate [dict get $spares $lane,$function] {
    lassign $candidate candidate_name spare_x spare_y
    if {[dict exists $spare_distances $candidate_name]} continue
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$distance > $spare_offset} continue
    if {$spare_name eq "" || $distance < $spare_distance} {
      set spare_name $candidate_name
      set spare_distance $distance
    }
  }
  if {$spare_name eq ""} continue

  set spare [$block findInst $spare_name]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    set spare_iterm [$spare findITerm $pin]
    if {$spare_iterm eq "NULL"} {
      error "spare $spare_name ([[$spare getMaster] getName]) has no pin $pin for cone cell $name"
    }
    $iterm disconnect
    $spare_iterm connect $net
  }
  odb::dbInst_destroy $inst
  dict unset spread $inst_name
  dict set cells $name [list $master_name $lane $pins $spare_name]
  dict set spare_distances $spare_name $spare_distance
  dict set spare_cells $spare_name $name
  dict incr lane_spares_used $lane
}
set used_spares [dict keys $spare_distances]

# legalization with every frozen cell locked
# Used spares are locked too, but are kept apart from the frozen list, since
# repair may size or remove them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    if {![dict exists $spare_distances [$inst getName]]} {
      lappend locked $inst
    }
  }
}
dict for {inst_name place} $spread {
  [$block findInst $inst_name] setPlacementStatus PLACED
}
detailed_placement

# sizing and buffering of the new cones
# The cones come from synthesis without wires or sizes, so they are repaired
# on the placement estimate before routing. Every frozen cell is dont_touch
# except the used spares, which now belong to the cones and may be sized.
# Cells that repair adds or sizes are legalized again, the rest stay locked.
set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script
set_dont_use $dont_use
set touched {}
foreach inst $locked {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touched $inst
  }
}
estimate_parasitics -placement
set setup_before [sta::worst_slack -max]
repair_design
# repair_timing can stop with RSZ-3006 where it tries a buffer ahead of a
# frozen load, which dont_touch forbids. It then runs once more without
# buffering, which leaves sizing and the other moves.
if {[catch {repair_timing -setup -setup_margin 10 -skip_pin_swap -verbose} message]} {
  if {![string match *RSZ-3006* $message]} {
    error $message
  }
  puts "repair_timing stopped with $message, and runs again without buffering"
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffering -verbose
}
set setup_after [sta::worst_slack -max]
foreach inst $touched {
  $inst setDoNotTouch 0
}
# A used spare that repair sized is unlocked, because its new width can
# overlap its neighbours. It is listed as a frozen cell with another master,
# so its move is not counted below. The unsized ones keep their place.
set resized_spares {}
foreach name $used_spares {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex [dict get $old_places $name] 1]} {
    $inst setPlacementStatus PLACED
    lappend resized_spares $name
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $used_spares {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_placement -verbose

# nets to route again: every net of a new, reused or moved cell, and every
# net that gained or lost a pin
set moved {}
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_places $name]} {
    lassign [dict get $old_places $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName] && $name ni $used_spares} continue
    if {$location ne [$inst getLocation] && $name ni $resized_spares} {
      lappend moved $name
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
    dict set dirty $name 1
  }
}
foreach name [dict keys $dirty] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set channel [open $reports/dirty_nets.txt w]
puts $channel [join [lsort [dict keys $dirty]] \n]
close $channel

# frozen cells that the patch removed or gave another master
# This list becomes the except list of the ECO's frozen table. Fill is left
# out, since remove_fillers takes it all out and sign-off's placement check
# does not look at fill.
set swept [dict create]
foreach name $removed {
  dict set swept $name 1
}
set patch_list {}
dict for {name place} $old_places {
  if {[dict exists $fill $name]} continue
  set inst [$block findInst $name]
  if {[dict exists $swept $name] || $inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $place 1]} {
    lappend patch_list $name
  }
}
set channel [open $reports/removed_cells.txt w]
puts $channel [join [lsort $patch_list] \n]
close $channel

set report [open $reports/patch.txt w]
puts $report "changed registers       [llength $ends]"
puts $report "cone cells              [dict size $cells]"
puts $report "spare gates used        [llength $used_spares]"
if {[llength $used_spares]} {
  set distances [lmap name $used_spares {expr {double([dict get $spare_distances $name]) / $dbu}}]
  puts $report [format "spare distance um       %.2f worst, %.2f mean" [tcl::mathfunc::max {*}$distances] \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
}
puts $report "spare gates resized     [llength $resized_spares]"
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $old_places [$inst getName]]} {
    incr added
  }
}
puts $report "cells added             $added"
puts $report "cells removed           [llength $removed]"
puts $report "frozen cells listed     [llength $patch_list]"
puts $report "frozen cells moved      [llength $moved]"
puts $report "nets to route again     [dict size $dirty]"
puts $report [format "setup at SS, placement  %.1f ps before repair, %.1f ps after" $setup_before $setup_after]
puts $report ""
puts $report "lane  spare gates in reach  used"
dict for {lane registers} $lane_registers {
  set reach 0
  if {[dict exists $spares_in_reach $lane]} {
    set reach [llength [dict get $spares_in_reach $lane]]
  }
  set used 0
  if {[dict exists $lane_spares_used $lane]} {
    set used [dict get $lane_spares_used $lane]
  }
  puts $report [format "%-5s %20d  %4d" $lane $reach $used]
}
puts $report ""
if {[llength $used_spares]} {
  puts $report "spare gate            cone cell             distance um  master"
  foreach name [lsort -dictionary $used_spares] {
    set inst [$block findInst $name]
    set master [expr {$inst eq "NULL" ? "removed" : [[$inst getMaster] getName]}]
    puts $report [format "%-21s %-21s %11.2f  %s" $name [dict get $spare_cells $name] \
      [expr {double([dict get $spare_distances $name]) / $dbu}] $master]
  }
  puts $report ""
}
puts $report "frozen cells moved: [lsort $moved]"
close $report

if {[llength $moved]} {
  error "the detailed placer moved [llength $moved] frozen cells, see $reports/patch.txt"
}

write_db $::env(CPS_OUT)
