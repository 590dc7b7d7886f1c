set block [ord::get_db_block]
set db [ord::get_db]

# spare group
# The gates and both tie cells are dont_touch with every input tied low. The
# flop stays free, since a dont_touch flop stops the tree builder, and takes
# the gated clock of the registers around it, so that it is clocked and timed.
set spare_gates {
  INVx1_ASAP7_75t_R
  INVx1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R
  OR2x2_ASAP7_75t_R
  XOR2x2_ASAP7_75t_R
  XNOR2x2_ASAP7_75t_R
  AO21x1_ASAP7_75t_R
  OA21x2_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R
  AO22x1_ASAP7_75t_R
  MAJx2_ASAP7_75t_R
}
set spare_flops {
  DFFHQNx1_ASAP7_75t_L
}

# registers that a spare group must reach
# Groups are chosen on the global placement with 16 um of reach, which leaves
# 4 um of the 20 um rule for legalization, the clock tree and repair.
set spare_reach [expr {round(16.0 * $dbu)}]
set bin_size [expr {round(5.0 * $dbu)}]
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  if {![regexp {\.u_lane\.|\.u_builder\.|^u_egress\.} [string map {\\ {}} [$inst getName]]]} continue
  set box [$inst getBBox]
  set clock [$inst findITerm CLK]
  set clock_name [expr {$clock ne "NULL" && [$clock getNet] ne "NULL" ? [[$clock getNet] getName] : ""}]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock_name]
}
if {[llength $registers] == 0} {
  error "no lane, builder or egress registers found"
}

# registers by bin of 5 um, and candidate places at the bins' centres
set bins [dict create]
set index 0
foreach register $registers {
  lassign $register x y
  dict lappend bins [expr {$x / $bin_size}],[expr {$y / $bin_size}] $index
  incr index
}
set bin_reach [expr {$spare_reach / $bin_size + 1}]

proc covered_by {x y} {
  global bins bin_size bin_reach registers spare_reach uncovered
  set found {}
  set bin_x [expr {$x / $bin_size}]
  set bin_y [expr {$y / $bin_size}]
  for {set i [expr {$bin_x - $bin_reach}]} {$i <= $bin_x + $bin_reach} {incr i} {
    for {set j [expr {$bin_y - $bin_reach}]} {$j <= $bin_y + $bin_reach} {incr j} {
      if {![dict exists $bins $i,$j]} continue
      foreach index [dict get $bins $i,$j] {
        if {![dict exists $uncovered $index]} continue
        lassign [lindex $registers $index] register_x register_y
        if {abs($register_x - $x) + abs($register_y - $y) <= $spare_reach} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# greedy cover
# Each group goes where it reaches the most registers that no group reaches
# yet, until every register has one. Only candidates near the last group can
# change their count, so only those are counted again.
set uncovered [dict create]
for {set index 0} {$index < [llength $registers]} {incr index} {
  dict set uncovered $index 1
}
set candidates [dict create]
foreach key [lsort [dict keys $bins]] {
  lassign [split $key ,] i j
  set x [expr {$i * $bin_size + $bin_size / 2}]
  set y [expr {$j * $bin_size + $bin_size / 2}]
  dict set candidates $key [list $x $y [llength [covered_by $x $y]]]
}
set groups {}
while {[dict size $uncovered] > 0} {
  set best ""
  set best_count 0
  dict for {key candidate} $candidates {
    if {[lindex $candidate 2] > $best_count} {
      set best $key
      set best_count [lindex $candidate 2]
    }
  }
  if {$best_count == 0} {
    error "[dict size $uncovered] registers are out of reach of every candidate place"
  }
  lassign [dict get $candidates $best] x y
  set members [covered_by $x $y]
  foreach index $members {
    dict unset uncovered $index
  }
  lappend groups [list $x $y $members]
  lassign [split $best ,] best_i best_j
  dict for {key candidate} $candidates {
    lassign [split $key ,] i j
    if {abs($i - $best_i) + abs($j - $best_j) > 2 * $bin_reach + 1} continue
    lassign $candidate candidate_x candidate_y
    dict set candidates $key [list $candidate_x $candidate_y [llength [covered_by $candidate_x $candidate_y]]]
  }
}

# groups
set tie_low_master [$db findMaster [lindex $tie_low 0]]
set tie_high_master [$db findMaster [lindex $tie_high 0]]
set report [open $reports/spare_cells.txt w]
puts $report "group x y registers cells clock"
set group_index 0
set spare_area 0
foreach group $groups {
  lassign $group x y members
  set clock_counts [dict create]
  foreach index $members {
    set clock_name [lindex [lindex $registers $index] 2]
    if {$clock_name ne ""} {
      dict incr clock_counts $clock_name
    }
  }
  set clock_name [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $clock_counts]] 0]
  if {$clock_name eq ""} {
    error "the registers of spare group $group_index have no clock"
  }

  set prefix spare_${group_index}
  set tie [odb::dbInst_create $block $tie_low_master ${prefix}_tie_low]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm [lindex $tie_low 1]] connect $low
  set high_tie [odb::dbInst_create $block $tie_high_master ${prefix}_tie_high]
  set high [odb::dbNet_create $block ${prefix}_high]
  [$high_tie findITerm [lindex $tie_high 1]] connect $high
  set cells [list $tie $high_tie]

  set index 0
  foreach name $spare_gates {
    set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_gate$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $inst
    incr index
  }
  # supplies are joined first, since global_connect leaves dont_touch cells alone
  global_connect
  foreach cell $cells {
    $cell setDoNotTouch 1
  }

  set index 0
  foreach name $spare_flops {
    set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_flop$index]
    [$inst findITerm D] connect $low
    [$inst findITerm CLK] connect [$block findNet $clock_name]
    lappend cells $inst
    incr index
  }

  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set master [$cell getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $report [format "%d %.2f %.2f %d %d %s" $group_index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [llength $members] [llength $cells] $clock_name]
  incr group_index
}
puts $report ""
puts $report "groups           $group_index"
puts $report "registers        [llength $registers]"
puts $report "spare area um2   [format %.2f $spare_area]"
close $report
